# the macro's SDC counts each port delay from the mean arrival of its clock at the macro's registers, through the
# sign-off helper that it sources, which the chip's tools don't have, so each input delay of the written copy gets
# that arrival added and each output delay has it taken off; the arrival is sign-off's own (its clock_arrival figures of the mode and corner in the top's
# sign-off report), because that is the reference against which sign-off judged the port budgets; the helper on
# the flat netlist averages over the tiles' flip-flops as well, and with that earlier reference the flat timing
# of the top routed with the ECO stage of commit c92d7be read -15.4 ps of input hold at FF into the stream
# registers, where sign-off read +1.8 ps
set process $::env(SDC_CORNER)
set mode $::env(SDC_MODE)
foreach file [list $::env(SDC_IN) $::env(SDC_REPORT)] {
  if {![file readable $file]} {
    puts "SDC FAIL ($mode $process): $file is missing"
    exit 1
  }
}
set channel [open $::env(SDC_REPORT)]
set report [read $channel]
close $channel

# the mean arrival of each clock at this corner, in ps
set means {}
foreach clock {clk_core clk_fabric} {
  set key clock_arrival_${clock}_${mode}_${process}_ns
  if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $report -> value] || ![string is double -strict $value] || $value <= 0} {
    puts "SDC FAIL ($mode $process): the sign-off report has no figure $key"
    exit 1
  }
  dict set means $clock [expr {$value * 1000.0}]
}

# the words that refer a delay to a mean arrival, by the variable that holds them in the macro's SDC
set reference {core clk_core fabric clk_fabric}

proc resolved {line} {
  global means reference
  # port delays: set_input_delay {*}$core -max 445 PORTS
  if {[regexp {^(set_(?:input|output)_delay) \{\*\}\$(\w+) (-max|-min) ([0-9.]+) (.+)$} $line -> command variable side value ports]} {
    if {![dict exists $reference $variable]} { error "unknown reference \$$variable" }
    set clock [dict get $reference $variable]
    # an input's external launch comes at the reference's arrival plus the delay, so the arrival is added; an
    # output's external capture comes at the reference's arrival, and the delay is taken from it, so the arrival
    # is taken off: the first written files added it to outputs too, which asked 2 x 449.6 ps more of every output
    # at SS and relaxed output hold by 2 x 297.6 ps at FF, and flat timing against them read -816.3 ps of setup at
    # scan_out[0]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set delay [format %.1f [expr {$value + $sign * [dict get $means $clock]}]]
    return "$command -clock $clock $side $delay $ports"
  }
  # a bound that adds a mean arrival: set_max_delay [shift_reset_bound CLOCK] ...
  if {[regexp {^set_max_delay \[shift_reset_bound (\w+)\] (.+)$} $line -> clock rest]} {
    global bound_base
    if {![info exists bound_base]} { error "shift_reset_bound is used before its procedure" }
    return "set_max_delay [format %.1f [expr {$bound_base + [dict get $means $clock]}]] $rest"
  }
  if {[regexp {\$(core|fabric)\M|at_mean_arrival|mean_clock_arrival|shift_reset_bound} $line]} {
    error "a line that this script does not resolve: $line"
  }
  return $line
}

set in [open $::env(SDC_IN)]
set lines [split [read $in] "\n"]
close $in
set out {}
lappend out "# $mode mode of the Flagstone-TXDFE macro at $process, for the chip's timing around the macro"
lappend out "# written by scripts/handoff_sdc.tcl from $::env(SDC_IN) on the routed macro: each port delay of that file"
lappend out "# counts from the mean clock arrival at the macro's registers as sign-off measured it, here [format %.1f [dict get $means clk_core]] ps for clk_core and [format %.1f [dict get $means clk_fabric]] ps for clk_fabric"
lappend out "# after the edge at the clock pin, and this file adds that arrival to each input delay and takes it off each output"
lappend out "# delay, so that each counts from the clock pin"
set skipping 0
foreach line $lines {
  set trimmed [string trim $line]
  # the helper, the references it returns and the procedure that reads it have no place outside this machine
  if {$skipping} {
    regexp {^return \[expr \{([0-9.]+) \+ \$arrival\}\]$} $trimmed -> bound_base
    if {$trimmed eq "\}"} { set skipping 0 }
    continue
  }
  if {[string match "source */sdc.tcl" $trimmed]} continue
  if {[regexp {^set (core|fabric) \[at_mean_arrival \w+\]$} $trimmed]} continue
  if {[string match "proc shift_reset_bound *" $trimmed]} { set skipping 1; continue }
  if {[catch {resolved $trimmed} text]} {
    puts "SDC FAIL ($mode $process): $text"
    exit 1
  }
  lappend out [expr {[string match "#*" $trimmed] || $trimmed eq "" ? $line : $text}]
}
set channel [open $::env(SDC_OUT) w]
puts $channel [join $out "\n"]
close $channel

# the written file must read on its own into this session's design, with no variable or helper left
foreach line $out {
  if {[regexp {\$(core|fabric)\M|at_mean_arrival|mean_clock_arrival|shift_reset_bound|/opt/} $line] && ![string match "#*" [string trim $line]]} {
    puts "SDC FAIL ($mode $process): left unresolved: $line"
    exit 1
  }
}
# and it reads into the routed macro with no error
set failure "SDC FAIL ($mode $process)"
source $::env(TXDFE_ROOT)/scripts/routed_top.tcl
if {[catch {read_sdc $::env(SDC_OUT)} message]} {
  puts "SDC FAIL ($mode $process): the written file does not read: $message"
  exit 1
}
puts [format "SDC DONE (%s %s): %s, clk_core %.1f ps, clk_fabric %.1f ps" $mode $process $::env(SDC_OUT) \
  [dict get $means clk_core] [dict get $means clk_fabric]]
