# MODES
# The first name of read_sdc -mode replaces the flow's default mode, whose scenes keep the slow
# and fast corners. The test modes (shift and capture) get scenes of their own, so that hold is
# repaired on their paths too. They are made before the test constraints are read: read the
# other way round, the port budgets find no clock arrival and lose the tree's latency, and every
# scan and data input seems to miss hold by about 180 ps at FF (run r12-correlation).
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
read_sdc -mode func $::env(FDE_SDC_FUNC)
foreach mode {shift capture} {
  if {![info exists ::fde_test_scenes($mode)]} {
    set_mode $mode
    define_scene slow_$mode -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene fast_$mode -mode $mode -liberty $::env(FAST_LIB_FILES)
    set ::fde_test_scenes($mode) 1
  }
  read_sdc -mode $mode $::env(FDE_SDC_[string toupper $mode])
}
foreach mode {capture shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
