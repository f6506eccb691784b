# GLOBAL ROUTE
source $::env(SCRIPTS_DIR)/grt.tcl

# H-TREE WIRES
# The trunk, arms and legs are routed alone and their wires made FIXED, so
# that the detailed router of the next stage routes every other net round
# them and never moves them. Routed with the rest in run r30, the arms lost
# their M4 track to three other nets over 59 um west of the centre buffer
# and jogged across five tracks (2.37 kohm from the centre buffer to the west
# taps against 1.89 to the east ones), so that the west taps saw the clock
# 7.8 ps after the east ones. The other nets lose their guides for this
# route only, and the guide file gives them back.
set block [ord::get_db_block]
set htree_nets {}
foreach net [$block getNets] {
  if {[regexp {^htree_(trunk|arms|leg_[0-9]+)$} [$net getName]]} {
    lappend htree_nets $net
  }
}
if {[llength $htree_nets] != 6} {
  utl::error FLW 25 "H-tree: [llength $htree_nets] trunk, arm and leg nets, six expected"
}
set guide_file $::env(BUILD_DIR)/5_1_grt.guide
write_guides $guide_file
foreach net [$block getNets] {
  if {[lsearch -exact $htree_nets $net] < 0} {
    $net clearGuides
  }
}
detailed_route -output_drc $::env(BUILD_DIR)/5_1_htree_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1

# The router writes every wire as ROUTED and reads a net as fixed only from
# the type in its wire, so each H-tree wire is written again, step by step,
# with the type FIXED. The router writes no branches, so the steps are paths,
# points, vias, patches and rules. A patch's offsets are read from the wire's
# data, because the decoder's getRect cannot be called from Tcl.
foreach net $htree_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 23 "H-tree: [$net getName] has no wire after its own route"
  }
  odb::dbWireDecoder decoder
  decoder begin $wire
  set steps {}
  while {[set op [decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {set step [list path [decoder getLayer]]} \
      $odb::dbWireDecoder_POINT {set step [list point {*}[decoder getPoint]]} \
      $odb::dbWireDecoder_POINT_EXT {set step [list point {*}[decoder getPoint_ext] 0]} \
      $odb::dbWireDecoder_VIA {set step [list via [decoder getVia]]} \
      $odb::dbWireDecoder_TECH_VIA {set step [list tech_via [decoder getTechVia]]} \
      $odb::dbWireDecoder_RECT {
        set index [decoder getJunctionId]
        set step [list rect]
        for {set i 0} {$i < 4} {incr i} {
          lappend step [$wire getData [expr {$index + $i}]]
        }
      } \
      $odb::dbWireDecoder_RULE {set step [list rule [decoder getRule]]} \
      default {
        utl::error FLW 24 "H-tree: [$net getName] has a wire step ($op) that cannot be written again"
      }
    lappend steps $step
  }
  rename decoder {}

  odb::dbWireEncoder encoder
  encoder begin $wire
  for {set i 0} {$i < [llength $steps]} {incr i} {
    set step [lindex $steps $i]
    switch [lindex $step 0] {
      path {
        set rule {}
        if {[lindex $steps $i+1 0] eq "rule"} {
          set rule [lindex $steps $i+1 1]
        }
        encoder newPath [lindex $step 1] FIXED {*}$rule
      }
      point {encoder addPoint {*}[lrange $step 1 end]}
      via {encoder addVia [lindex $step 1]}
      tech_via {encoder addTechVia [lindex $step 1]}
      rect {encoder addRect {*}[lrange $step 1 end]}
    }
  }
  encoder end
  rename encoder {}
}
utl::report "H-tree: [llength $htree_nets] nets routed alone and fixed"
read_guides $guide_file

write_db $::env(BUILD_DIR)/5_1_grt.odb
