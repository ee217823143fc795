# MODES
# The first name of read_sdc -mode replaces the flow's default mode, whose scenes keep the slow
# and fast corners. The shift mode gets scenes of its own, so that hold is repaired on the shift
# paths too. They are made before the shift constraints are read: read the other way round, the
# port budgets of shift find no clock arrival and lose the tree's latency, and every scan and
# data input seems to miss hold by about 180 ps at FF (run r12-correlation).
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
read_sdc -mode func $::env(FDE_SDC_FUNC)
if {![info exists ::fde_shift_scenes]} {
  set_mode shift
  define_scene slow_shift -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene fast_shift -mode shift -liberty $::env(FAST_LIB_FILES)
  set ::fde_shift_scenes 1
}
read_sdc -mode shift $::env(FDE_SDC_SHIFT)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
