# LIBRARIES
# Sign-off times SS, TT and FF, so the ECO repairs at all three, not only at the flow's two.
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      lappend files($corner) $nldm/asap7sc7p5t_$name
    }
  }
  foreach macro $macros {
    lappend files($corner) $nldm/$macro.lib
  }
  foreach file $files($corner) {
    read_liberty -corner $corner $file
  }
}
