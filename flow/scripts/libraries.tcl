# Andijan-LSU libraries and corners

set kit $::env(PLATFORM_DIR)
set lib_dir $kit/lib/NLDM
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

# Silence the kit's known Liberty warnings, an output timing group and arcs missing between corners
suppress_message STA 1212
suppress_message STA 1111
suppress_message ODB 394

# Read the technology, the cells of each Vt and the two macros
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeram7_128x64.lef

# Define SS for setup and FF for hold
define_corners ss ff
foreach vt $vt_names {
    foreach {corner kit_corner} {ss SS ff FF} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
}

# The SRAM views are typical-only, so both corners read the same file
foreach corner {ss ff} {
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

set_thread_count $::env(FLOW_THREADS)
puts "threads: [thread_count]"
