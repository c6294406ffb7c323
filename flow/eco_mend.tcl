# ==============================================================================
# eco_mend.tcl    One mend round on the ECO's own routing
# ==============================================================================

# The ECO round times new and rerouted nets from their pins' box, and
# nothing timed the layout after its last routing: run 016's round ended at
# +0.06 ns of hold on that reading, and sign-off found -0.056 ns at four
# SRAM data inputs and an SRAM output at 76.1 fF (limit 64) that had read
# 40.6 fF before the round. A mend round reads the ECO's result with its own
# extraction (flow/scripts/extract_corners.tcl, as sign-off extracts), times
# it at the slow and fast corners, and mends only what is under or over its
# bar: a delay cell on each hold endpoint under ECO_MEND_HOLD (ns), a
# strong buffer at each SRAM net over ECO_MACRO_SLEW or ECO_MACRO_CAP and at
# each net whose driver is over its Liberty capacitance or slew limit, and
# resized cells on the setup paths under ECO_MEND_SETUP (ns), and an
# antenna diode at each SRAM pin or SRAM-driven gate without one
# (diodes.tcl). It then
# legalizes, routes and repairs antennas as the ECO round does, and
# writes the result in the ECO round's place. The extraction runs in a
# session of its own: the router, run after an extraction in the same
# session, stopped on wires that the extraction had reordered (DRT-1010,
# "unsupported non-orthogonal wire", on nets that no step had touched).
#
# With nothing to mend, or at the last round (ECO_MEND_ROUND equal to
# ECO_MEND_ROUNDS), the round only reports, and writes ECO_MEND_DONE.

set round         $::env(ECO_MEND_ROUND)
set eco_odb       $::env(RESULTS_DIR)/6_1_fill.odb
set eco_spef_slow $::env(ECO_MEND_SPEF_SLOW)
set eco_spef_fast $::env(ECO_MEND_SPEF_FAST)
source [file join [file dirname [info script]] eco_common.tcl]

append drive_prefix _mend$round
append hold_prefix  _mend$round

# Nets whose driver is over its Liberty capacitance or slew limit at either
# corner. Run 019's routing detoured a lane net to 318 fF behind a buf_1
# (limit 300), which the main round, timing from pin boxes, had not seen. Each listed pin is checked against the violation count, so that a
# line the pattern misses stops the round.
proc electrical_nets_over {} {
  global block
  set over [dict create]
  foreach check {max_capacitance max_slew} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if { [regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+) \(VIOLATED\)\s*$} $line match pin_name slack] } {
        lappend pins $pin_name
      }
    }
    set count [expr { $check eq "max_capacitance" ? [sta::max_capacitance_violation_count] : [sta::max_slew_violation_count] }]
    if { [llength [lsort -unique $pins]] != $count } {
      utl::error FLW 936 "$check: [llength $pins] violations read from the report, $count counted"
    }
    foreach pin_name [lsort -unique $pins] {
      set pin [get_pins $pin_name]
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      set ends [net_ends $net]
      if { [llength $ends] == 0 || [dict exists $over [$net getName]] } {
        continue
      }
      puts "$check over at $pin_name"
      dict set over [$net getName] [list $net [lindex $ends 0]]
    }
  }
  return $over
}

set sram_over  [sram_nets_over]
dict for {name ends} [electrical_nets_over] {
  if { ![dict exists $sram_over $name] } {
    dict set sram_over $name $ends
  }
}
set hold_left  [hold_endpoints $::env(ECO_MEND_HOLD)]
set setup_left [setup_endpoints $::env(ECO_MEND_SETUP)]
set diodes_left [diode_report mend_check$round]
puts [format "mend check %d: %d SRAM and electrical nets over the bars, %d hold endpoints under %s ns, %d setup endpoints under %s ns, %d pins without a diode" \
        $round [dict size $sram_over] [expr { [llength $hold_left] / 2 }] $::env(ECO_MEND_HOLD) \
        [expr { [llength $setup_left] / 2 }] $::env(ECO_MEND_SETUP) $diodes_left]
foreach {endpoint slack} $hold_left {
  puts [format "  hold %s %.3f ns" [get_full_name $endpoint] $slack]
}
foreach {endpoint slack} $setup_left {
  puts [format "  setup %s %.3f ns" [get_full_name $endpoint] $slack]
}

set open_items [expr { [dict size $sram_over] + [llength $hold_left] / 2 + [llength $setup_left] / 2 + $diodes_left }]
if { $open_items == 0 || $round >= $::env(ECO_MEND_ROUNDS) } {
  set done [open $::env(ECO_MEND_DONE) w]
  if { $open_items == 0 } {
    puts $done "mend check $round: nothing to mend"
  } else {
    puts $done [format "mend check %d: still open after %d rounds: %d SRAM nets, %d hold endpoints, %d setup endpoints, %d pins without a diode" \
                  $round $round [dict size $sram_over] [expr { [llength $hold_left] / 2 }] \
                  [expr { [llength $setup_left] / 2 }] $diodes_left]
  }
  close $done
  exit
}

set cells_before [cell_snapshot]
remove_fillers
global_route -start_incremental
dict for {name ends} $sram_over {
  drive_buffer {*}$ends
}

# Setup paths are mended by resizing alone. With the extracted parasitics
# the resizer builds no buffer tree (RSZ-0075), and pin swaps and clones are
# left out, as they change a net's pins without a change of cell that
# destroy_touched_wires would see. Run 018's main round read +0.36 ns on its
# own estimates, and its routing gave -0.056 ns at a bank output, where a
# buf_1 wire buffer drove 63 fF of route.
if { [llength $setup_left] > 0 } {
  repair_timing -setup -setup_margin $::env(ECO_MEND_SETUP) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap -verbose
}
# The buffers change the timing, so hold is read again before the delay cells
set delays [hold_delay_cells [hold_endpoints $::env(ECO_MEND_HOLD)]]
set diodes [pin_diodes mend$round]
puts "mend round $round: [dict size $sram_over] SRAM net buffers, $delays delay cells, [expr { [llength $setup_left] / 2 }] setup endpoints for resizing, $diodes diodes"

report_worst_slack -max
report_worst_slack -min

route_changes $cells_before
diode_report mend$round

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
