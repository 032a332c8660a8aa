# Slow and fast Liberty, LVT and SLVT, each with the macros' typical views
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
    set corner_libraries($corner) {}
    foreach vt {LVT SLVT} {
        lappend corner_libraries($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    lappend corner_libraries($corner) $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_64x28.lib
    foreach file $corner_libraries($corner) { read_liberty -corner $corner $file }
}
