# Load ag_index in every cycle
/^      ag_index <= issue_index;$/d
/^  assign ag_wstrb = ag_wstrb_q;$/i\
  always_ff @(posedge clk) begin\
    ag_index <= issue_index;\
  end\

