// AHB-Lite register slave

module lsu_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are served alike, so bit 0 is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        csr_req,
  output logic        csr_write,
  output logic [9:0]  csr_word,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic        csr_err,
  input  logic [31:0] csr_rdata
);

  localparam logic [9:0] REGISTER_WORDS = 10'd12;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    REQUEST,
    OKAY,
    ERROR_FIRST,
    ERROR_LAST
  } state_e;

  state_e state;
  logic ack;
  logic transfer;
  logic mapped;
  logic accept;

  // Synchronize the acknowledge
  lsu_sync u_ack_sync (
    .clk (hclk),
    .d   (csr_ack),
    .q   (ack)
  );

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign mapped = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:2] < REGISTER_WORDS);
  assign accept = (state == IDLE) | (state == OKAY) | (state == ERROR_LAST);

  // Sequence the transfer and the four-phase handshake
  // A new request waits in DATA until the acknowledge of the previous one
  // has fallen, because the transfer ends as soon as the acknowledge rises.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      csr_req <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE, OKAY, ERROR_LAST: begin
          ahb_hrdata <= '0;
          if (transfer & mapped) begin
            state <= DATA;
          end else if (transfer) begin
            state <= ERROR_FIRST;
          end else begin
            state <= IDLE;
          end
        end
        DATA: begin
          if (!ack) begin
            csr_req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack) begin
            csr_req <= 1'b0;
            if (csr_err) begin
              state <= ERROR_FIRST;
            end else begin
              ahb_hrdata <= csr_write ? '0 : csr_rdata;
              state <= OKAY;
            end
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the address, then the write data
  always_ff @(posedge hclk) begin
    if (accept & transfer & mapped) begin
      csr_write <= ahb_hwrite;
      csr_word <= ahb_haddr[11:2];
    end
    if ((state == DATA) & !ack) begin
      csr_wdata <= ahb_hwdata;
    end
  end

  // Drive the response
  // Gate both with hresetn so that the slave shows ready and OKAY from the
  // moment the reset asserts, ahead of the first reset edge.
  assign ahb_hreadyout = ~hresetn | accept;
  assign ahb_hresp = hresetn & ((state == ERROR_FIRST) | (state == ERROR_LAST));

endmodule
