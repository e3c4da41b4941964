# ----------------------------------------------------------------------
# clock.tcl    Top clock trees and repair
# ----------------------------------------------------------------------

source flow/hxu_top/stage.tcl
source flow/lib/clock_tree.tcl
read_stage $build/place.odb $sdc_func $halo_files

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

# Case analysis holds the scan enable and test mode, so placement repair
# passed their nets by
set held_ports [get_ports [list $scan_enable test_mode]]
unset_case_analysis $held_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $held_ports
absorb_into_regions
detailed_placement -max_displacement {80 70}

# ----------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------

# The tree builder roots its tree in the middle of the sinks, 330 um west
# of the port, and pads every branch to the longest, which left the
# partition pins near 500 ps and the registers near 800. The trunks run
# from the port along the spine instead.
set block [ord::get_db_block]
set partition_pins [detach_macro_clocks [list $clock_port]]
set port_net [[$block findBTerm $clock_port] getNet]
set register_loads [clock_loads_by_region $port_net {} $clock_split_regions]

set branch_nets [dict create $clock_port $port_net]
set register_nodes {}
foreach {name source points} $clock_branches {
  dict set branch_nets $name [build_clock_branch $name [dict get $branch_nets $source] $clock_trunk_buffer $points]
  set branch_end($name) [lindex $points end]
  if {[string match register_* $name]} {
    set index 0
    foreach point $points {
      lappend register_nodes [list {*}$point [[[$block findInst ${name}_$index] findITerm Y] getNet]]
      incr index
    }
  }
}

# The branch whose last repeater lies nearest to x
proc nearest_branch {branches x} {
  global branch_end
  set nearest ""
  foreach branch $branches {
    set distance [expr {abs([lindex $branch_end($branch) 0] - $x)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $branch
      set best $distance
    }
  }
  return $nearest
}

set partition_taps {}
foreach pair $partition_clock_pairs {
  set pins {}
  foreach iterm $partition_pins {
    if {[[$iterm getInst] getName] in $pair} {
      lappend pins $iterm
    }
  }
  set x [lindex [iterms_centre $pins] 0]
  set branch [nearest_branch $partition_branches $x]
  set tap [attach_clock_tap [dict get $branch_nets $branch] clock_tap_[lindex $pair 0] \
    $partition_tap_buffer $x [lindex $branch_end($branch) 1] $pins]
  lappend partition_taps [$tap getName]
}

# Clock gates and plain registers take separate taps, so that either can
# be padded to meet the other. A region's taps hang on the repeater of the
# register tree nearest to its loads, so that the east column, beside the
# port, does not wait for the far ends and needs padding only.
set register_taps {}
dict for {key iterms} $register_loads {
  lassign $key region kind
  lassign [iterms_centre $iterms] x y
  set nearest ""
  foreach node $register_nodes {
    lassign $node node_x node_y net
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $node
      set best $distance
    }
  }
  lassign $nearest node_x node_y net
  set tap [attach_clock_tap $net clock_tap_${region}_$kind $register_tap_buffer $x $node_y $iterms]
  lappend register_taps [$tap getName]
}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

set_wire_rc -clock -layers $clock_wire_layers

set tree_nets [list clk_fab]
foreach name $register_taps {
  lappend tree_nets ${name}_net
}
foreach net [gated_clock_nets] {
  lappend tree_nets [$net getName]
}

# Without -repair_clock_nets: its wire repair split the trunk segments,
# which are long by design
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [join $tree_nets] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
  -dont_use_dummy_load

absorb_into_regions
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Tap delays
# ----------------------------------------------------------------------

# Every register, the partitions' behind their views' clock insertion
# included, meets the latest of the farthest partition column's registers
# and the latest region. On the wires of M4 and M5 the far regions arrive
# about 100 ps after the partitions' registers, and leaving them late put
# 225 ps of skew between regions on the global route, so the partition
# pins are delayed to meet them.
set reports $build/reports
file delete $reports/cts.clock_taps.txt
report_clock_drivers $reports/cts.clock_taps.txt "Partition taps before padding" $partition_taps
report_clock_drivers $reports/cts.clock_taps.txt "Register taps before padding" $register_taps

set partition_insertion [liberty_clock_insertion $halo_views/${halo_master}_slow.lib $clock_port]
set farthest_partition [latest_mean_arrival $partition_taps]
set latest_region [latest_mean_arrival $register_taps]
set register_arrival [expr {max($farthest_partition + $partition_insertion, $latest_region)}]
set partition_arrival [expr {$register_arrival - $partition_insertion}]
utl::info FLW 320 [format "farthest partition pins at %.1f ps, latest region at %.1f ps: partition pins to %.1f ps, registers to %.1f ps" \
  $farthest_partition $latest_region $partition_arrival $register_arrival]

# Each round adds as many buffers as the gap holds nominal steps, and a
# buffer's delay on its real load differs from the step, so a gap can take
# more than one round. Eight rounds is a bound, not a target: in run
# top_cts_slewlimit every padding ended by its third round, which added
# nothing.
pad_clock_drivers $partition_taps $partition_arrival $clock_pad_tolerance $clock_pad_buffer $clock_pad_step 8
pad_clock_drivers $register_taps $register_arrival $clock_pad_tolerance $clock_pad_buffer $clock_pad_step 8
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && [get_name [get_property [get_pins [$inst getName]/CLK] clocks]] eq $clock_port} {
    lappend gates [$inst getName]
  }
}
pad_clock_drivers $gates $register_arrival $clock_pad_tolerance $clock_pad_buffer $clock_pad_step 8

# Inner clock nets of the trunks and taps. The nets that the tree builder
# made below the taps keep the default rule: they are short, and in the
# regions' rows the double rule took three tracks each, which added 28% to
# the overflow of a global-route trial. The kit's deck bars widths that are
# an even multiple of the minimum on M6 and M7 (M6.W.3 and M7.W.3, 56
# markers on the double-width trunks in run top_signoff_whole), so the
# width is three times the minimum.
create_ndr -name clock_inner -width [list $clock_ndr_layers *3] -spacing [list $clock_ndr_layers *2]
set clock_ndr [$block findNonDefaultRule clock_inner]
set inner_nets {}
foreach net [inner_clock_nets] {
  if {[string match clknet_* [$net getName]]} { continue }
  $net setNonDefaultRule $clock_ndr
  lappend inner_nets $net
}
utl::info FLW 321 "[llength $inner_nets] inner clock nets take rule clock_inner"

absorb_into_regions
detailed_placement -max_displacement {80 70}

# Chains stitched by place step between clock leaves, and each step needs
# hold buffers
order_scan_chains_by_leaf [dict keys $scan_chains] $scan_in_port $scan_out_port $sync_first_stage

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The budgets count from the mean arrival of the finished tree
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Clock reports
# ----------------------------------------------------------------------

report_clock_drivers $reports/cts.clock_taps.txt "Partition taps" $partition_taps
report_clock_drivers $reports/cts.clock_taps.txt "Register taps" $register_taps
report_clock_drivers $reports/cts.clock_taps.txt "Clock gates" $gates
report_clock_skew -setup -scenes slow -digits 1 > $reports/cts.skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/cts.skew.txt
report_clock_latency -scenes slow -digits 1 > $reports/cts.latency.txt
report_clock_latency -scenes fast -digits 1 >> $reports/cts.latency.txt
report_partition_clocks $reports/cts.partition_clocks.txt $clock_port
write_stage_summary $reports/cts.before_repair.txt {slow fast}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_setup_and_hold

# Hold buffers at the partitions' pins stand in their halos, beside the
# spine regions, where the legaliser finds no row for a cell of no group
absorb_into_regions 3.0
if {[catch {detailed_placement -max_displacement {80 70}} message]} {
  write_db $build/cts_failed.odb
  utl::error FLW 322 "legalisation after repair failed, database in cts_failed.odb: $message"
}
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

write_stage_reports $reports cts

write_db $build/cts.odb
stage_runtime clock $start
