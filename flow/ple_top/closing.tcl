# ple_top settings of the stages after placement. The planned trunk and
# branches are built ahead of the tree builder (clock_trunk.tcl), which then
# grows only the register trees below the column roots and the top's own
# clock gates, and the cfg_clk tree. The delay chains get their lengths once
# those trees stand (clock_balance.tcl).

# Estimates for the tree's wires on M5; the trunk runs on M6 and M7, whose
# resistance is lower, so its estimate is on the slow side
set clock_wire_layer M5

# Buffers of the register trees and their roots
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_tree_options {}

# Repair margins in ps. Setup on the extracted top read 38 ps below its
# global route figure in run T3 (part of it from newer lane views), so
# setup is repaired with 20 ps to spare. Hold read up to 8 ps below its
# global route figure once extracted (run T5: 2.3 ps at FF on paths
# repaired to 10 ps), and the ECO no longer repairs hold in the clock trees.
set setup_margin 20
set hold_margin 15

# Slew and capacitance repair on the global routes keeps this share (in %)
# of the limits free: five pins read above 320 ps on extraction after the
# ECO of run T3.
set grt_slew_margin 20

# The ECO's hold swaps leave every clock cell alone: the planned trunk, its
# branches, the balance's delay chains, the register trees and the clock
# gates. In run T3, 83 of its 525 swaps sat in the chains below the top's
# clock gates and moved whole groups earlier; in run T5, 202 swaps in the
# register trees took the top's registers down to 469.8 ps, under the
# 480 ps floor of clk_core insertion. Hold is met with margin before
# routing instead (hold_margin, scan_hold_extra).
set eco_fixed_cells {clk_trunk_* clk_column_* clk_sram_write_* ch_clk_* clk_lane_delay_* *_delay_*
  *u_lane_gate.u_gate* clkbuf_* *.u_gate.u_icg}

# Global routing: tracks kept free for the detailed router on each layer.
# The platform's flat 25% left 2,380 edges overflowing on M4 and M6 at the
# north edge, where the 256 ingress bits turn towards the skid, while no
# layer was more than 15% used, so the layers above M3 keep less.
# M2 and M3 keep more, as in the lane (run R6).
set routing_adjustment {M2 0.45 M3 0.35 M4 0.15 M5 0.10 M6 0.10 M7 0.10}

# The flow's constraints hold the scan enable at 0, which hides its slew
# from repair_design. At the top it runs from the north edge to the eight
# regional gates and to the top's scan flops, and after routing it reached
# 534 ps at lane 0's gate (run T2), so every repair_design of the top's
# stages runs with the scan enable free. Nets longer than 150 um get
# buffers: in run T5 a BUFx2 drove one beat bit 170 um to three loads, read
# below 256 ps at global route and 380 ps at SS once extracted.
set max_wire_length 150
if {[info commands flow_repair_design] eq ""} {
  rename repair_design flow_repair_design
  proc repair_design {args} {
    if {"-max_wire_length" ni $args} {
      lappend args -max_wire_length $::max_wire_length
    }
    unset_case_analysis [get_ports scan_en]
    flow_repair_design {*}$args
    set_case_analysis 0 [get_ports scan_en]
  }
}

# The builder gets the column nets, the nets behind the top's clock gates
# and cfg_clk, as one string, since it splits its list at spaces. The
# trunk, the taps and the branches are left as built.
proc before_clock_tree {} {
  uplevel #0 {
    source $flow_dir/$level/clock_trunk.tcl
    detailed_placement
    set tree_nets $register_nets
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && $inst ni [dict values $gates]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
      }
    }
    lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
    set clock_tree_options [list -clk_nets [join $tree_nets " "] -sink_clustering_size 20 \
      -sink_clustering_max_diameter 40 -apply_ndr none -dont_use_dummy_load]
  }
}

# The builder hangs each column's ungated registers (42 to 116 of them) on
# a small tree of four leaves, which can reach 50 um down from their buffer
# to the status registers beside the lanes. In run T6 that gave 88.7 ps of
# clock slew at TT on 15 pins against the 60 ps limit. A register more
# than leaf_reach um from its leaf buffer therefore moves to a new twin of
# that buffer, placed among its neighbours and driven from the same net.
set leaf_reach 25.0
set leaf_group 20.0
proc split_far_leaves {} {
  global block leaf_reach leaf_group
  set count 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} continue
    lassign [um_point $inst] x0 y0
    set far {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
      lassign [um_point [$iterm getInst]] x y
      if {abs($x - $x0) + abs($y - $y0) > $leaf_reach} {
        lappend far [list $iterm $x $y]
      }
    }

    # Groups at most leaf_group um across, each on a buffer at its centre
    while {[llength $far]} {
      lassign [lindex $far 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach item $far {
        lassign $item iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_group} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set centre_x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set net [clock_buffer clkbuf_split_$count [[$inst getMaster] getName] $centre_x $centre_y $input]
      move_loads [lmap item $group {lindex $item 0}] $net
      incr count
      incr moved [llength $group]
    }
  }
  puts "leaf split: $moved register clock pins moved to $count new leaf buffers"
}

proc after_clock_tree {} {
  uplevel #0 {
    split_far_leaves
    detailed_placement
    read_built_constraints
    source $flow_dir/$level/clock_balance.tcl
    detailed_placement

    # The trunk moved the regional gates and their enable flops to the taps,
    # away from the scan enable's buffers, and the case analysis on scan_en
    # hid its slew from repair (run T1: 1,036 ps at a gate's test enable)
    estimate_parasitics -placement
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    estimate_parasitics -placement
    write_clock_report $reports/cts_trunk.txt
  }
}

# Hold repair keeps more margin on the scan inputs: run T4 repaired them
# with 10 ps to spare at global route and read -8.5 ps at FF once
# extracted, from scan_in into the lanes' ch_clk chains, and run T5 read
# -6.3 ps at SS from scan_in[73] into a gearbox's chain. For the repair
# only, the minimum input delay of every scan input goes below the
# constraints' 0 ps by this much, so that delay cells go on these paths.
set scan_hold_extra 25.0

# Each clock's reference is found once a session: at_mean_arrival walks
# every register of the clock, which took minutes for the 64 clk_core chains
set scan_references {}
proc set_scan_min {delay} {
  global scan_references
  for {set chain 0} {$chain < 81} {incr chain} {
    set lane [expr {$chain / 9}]
    if {$chain == 80} {
      set clock cfg_clk
    } elseif {$chain < 72 && $chain % 9 == 8} {
      set clock ch_clk$lane
    } else {
      set clock clk_core
    }
    if {![dict exists $scan_references $clock]} {
      dict set scan_references $clock [at_mean_arrival $clock]
    }
    set_input_delay {*}[dict get $scan_references $clock] -min $delay [get_ports "scan_in\[$chain\]"]
  }
}

if {[info commands gate_repair_timing] eq ""} {
  rename repair_timing gate_repair_timing
  proc repair_timing {args} {
    if {"-hold" ni $args} {
      return [gate_repair_timing {*}$args]
    }
    set_scan_min [expr {-$::scan_hold_extra}]
    set code [catch {gate_repair_timing {*}$args} result options]
    set_scan_min 0
    return -options $options $result
  }
}
