# Andijan-LSU libraries of one corner

# Read one corner only. With both loaded, a view or a measurement at FF would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {ss SS ff FF} $corner]
# Read the clock gates without the enable condition on their fall arc (flow/scripts/timing_kit.sh), as the sign-off
# command does. With the kit's own, no clock passes a gate whose SE is held at 1, and in the shift mode the registers
# behind the gates drop out of the timing and of the mean clock arrival.
set lib_dir $::env(TIMING_LIB_DIR)
suppress_message STA 1212
suppress_message STA 1111
define_corners $corner

# Read the cells of each Vt and the two macros
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
