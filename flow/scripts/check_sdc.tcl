# ==============================================================================
# check_sdc.tcl    One SDC against the placed netlist
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set sdc      $::env(CHECK_SDC)
set failures 0

# Objects that an SDC command names but the netlist lacks
utl::teeStringBegin
set status [catch { read_sdc $sdc } message]
set log [utl::teeStringEnd]
if { $status } {
  puts "FAIL $sdc: read_sdc stopped: $message"
  incr failures
}
set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\] .*(?:not found|no valid objects).*$} $log]
if { [llength $unmatched] } {
  puts "FAIL $sdc: [llength $unmatched] constraints name objects that do not exist"
  incr failures
}

# Names that check_setup lists under one warning. A count that differs from
# the names listed fails the check, to avoid passing on a line it cannot read.
proc listed_names { log warning } {
  global sdc failures
  set pattern [format {There (?:is|are) (\d+) %s[^\n]*((?:\n[ \t]+\S[^\n]*)*)} $warning]
  if { ![regexp $pattern $log match count block] } {
    return {}
  }
  set names [lmap line [split [string trim $block] "\n"] { string trim $line }]
  if { [llength $names] != $count } {
    puts "FAIL $sdc: check_setup counts $count under '$warning' but lists [llength $names]"
    incr failures
  }
  return $names
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set log [utl::teeStringEnd]

# Registers without a clock
set unclocked [listed_names $log {unclocked register}]
if { [llength $unclocked] } {
  puts "FAIL $sdc: [llength $unclocked] unclocked register pins"
  incr failures
}

# Endpoints without a required time
# check_setup names an output port bare and a pin as instance/pin. It also
# lists a register whose only fan-in is an asynchronous input, although
# set_max_delay bounds it, so a listed endpoint counts as constrained when a
# path with a finite required time reaches it.
set unbounded {}
foreach name [listed_names $log {unconstrained endpoint}] {
  set endpoint [get_pins -quiet $name]
  if { $endpoint eq "" } {
    set endpoint [get_ports -quiet $name]
  }
  if { $endpoint eq "" } {
    lappend unbounded $name
    continue
  }
  set path [find_timing_paths -to $endpoint -path_delay max]
  if { [llength $path] == 0 || [get_property [lindex $path 0] slack] eq "INF" } {
    lappend unbounded $name
  }
}
if { [llength $unbounded] } {
  puts "FAIL $sdc: [llength $unbounded] unconstrained endpoints"
  foreach name $unbounded {
    puts "  $name"
  }
  incr failures
}

if { $failures } {
  exit 1
}
puts "PASS $sdc: every object matched, every endpoint constrained and clocked"
