# Test-mode timing on a routed layout: scan_en and rst_n from the pattern file's waveforms, and capture

set start_time [clock seconds]
set_thread_count 4

set revision $::env(TEST_TIMING_REVISION)
set corner $::env(TEST_TIMING_CORNER)
set database $::env(TEST_TIMING_DATABASE)
set parasitics $::env(TEST_TIMING_SPEF)
set stil_file $::env(TEST_TIMING_STIL)
set report_file $::env(TEST_TIMING_REPORT)
set libraries $::env(TEST_TIMING_LIBRARIES)
set input_times stil
if {[info exists ::env(TEST_TIMING_INPUTS)]} {
  set input_times $::env(TEST_TIMING_INPUTS)
}
if {$input_times ni {stil edge}} {
  error "test_timing.tcl: TEST_TIMING_INPUTS must be stil or edge, not $input_times"
}

# Timing view of the corner and the routed layout
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $parasitics

# STIL reading
# Only the part up to the patterns is read, because the blocks come in a fixed order
# and the patterns make up nearly all of a large file.
proc stil_head {path} {
  set channel [open $path]
  set text ""
  while {![eof $channel]} {
    append text [read $channel 1048576]
    regsub -all {(?:\mAnn\s*)?\{\*.*?\*\}} $text {} plain
    if {[regexp -indices {\mTiming\s*\{} $plain timing]
        && [regexp -indices -start [lindex $timing 1] {\m(?:PatternBurst|PatternExec|Procedures|Pattern)\M} \
          $plain found]} {
      close $channel
      return [string range $plain 0 [expr {[lindex $found 0] - 1}]]
    }
    if {[string length $text] > 268435456} {
      break
    }
  }
  close $channel
  error "$path: no Timing block followed by PatternBurst, Procedures or Pattern"
}

# Statements as {words body}, where body is the list of statements inside braces
proc stil_parse {tokens indexName} {
  upvar 1 $indexName index
  set statements {}
  set words {}
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    incr index
    switch -- $token {
      ";" {
        lappend statements [list $words {}]
        set words {}
      }
      "\{" {
        set body [stil_parse $tokens index]
        lappend statements [list $words $body]
        set words {}
      }
      "\}" {
        if {[llength $words]} {
          error "STIL statement without its semicolon: $words"
        }
        return $statements
      }
      default {
        lappend words $token
      }
    }
  }
  if {[llength $words]} {
    error "STIL statement without its semicolon: $words"
  }
  return $statements
}

proc unquote {word} {
  if {[regexp {^"(.*)"$} $word -> inner] || [regexp {^'(.*)'$} $word -> inner]} {
    return $inner
  }
  return $word
}

proc blocks {statements keyword} {
  set found {}
  foreach statement $statements {
    if {[lindex $statement 0 0] eq $keyword} {
      lappend found $statement
    }
  }
  return $found
}

# A STIL time ('7ns') in the timer's unit
proc stil_time {word} {
  set text [string trim [unquote $word]]
  if {![regexp {^([0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)\s*(fs|ps|ns|us|ms|s)$} $text -> value unit]} {
    error "STIL time '$text' is not a number with a unit"
  }
  set scale [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6 ms 1e-3 s 1.0} $unit]
  return [sta::time_sta_ui [expr {$value * $scale}]]
}

set text [stil_head $stil_file]
regsub -all {//[^\n]*} $text {} text
set tokens [regexp -all -inline {"[^"]*"|'[^']*'|[{};]|[^\s{};"']+} $text]
set index 0
set stil [stil_parse $tokens index]

# Signal groups by name
set groups [dict create]
foreach block [blocks $stil SignalGroups] {
  foreach statement [lindex $block 1] {
    set words [lindex $statement 0]
    if {[llength $words] != 3 || [lindex $words 1] ne "="} {
      error "$stil_file: signal group not read: $words"
    }
    set members {}
    foreach {-> name} [regexp -all -inline {"([^"]*)"} [unquote [lindex $words 2]]] {
      lappend members $name
    }
    dict set groups [unquote [lindex $words 0]] $members
  }
}

set tables {}
foreach block [blocks $stil Timing] {
  lappend tables {*}[blocks [lindex $block 1] WaveformTable]
}
if {[llength $tables] != 1} {
  error "$stil_file: [llength $tables] waveform tables, where the protocol has one"
}
set table [lindex $tables 0 1]
set period_statement [blocks $table Period]
if {[llength $period_statement] != 1} {
  error "$stil_file: the waveform table has no single Period"
}
set period [stil_time [lindex $period_statement 0 0 1]]

# Event times of one signal, given directly or through a group, as {time event} pairs
proc signal_events {table groups signal} {
  set events {}
  foreach block [blocks $table Waveforms] {
    foreach entry [lindex $block 1] {
      set reference [unquote [lindex $entry 0 0]]
      if {$reference ne $signal && !([dict exists $groups $reference]
          && $signal in [dict get $groups $reference])} continue
      foreach characters [lindex $entry 1] {
        set sequence {}
        foreach statement [lindex $characters 1] {
          lassign [lindex $statement 0] time event
          lappend sequence [list [stil_time $time] $event]
        }
        lappend events $sequence
      }
    }
  }
  return $events
}

# The clock rises at its U event and falls at the D that follows it
set rises {}
set falls {}
foreach sequence [signal_events $table $groups clk] {
  set rise {}
  foreach event $sequence {
    lassign $event time name
    if {$name eq "U"} {
      set rise $time
      lappend rises $time
    } elseif {$name eq "D" && $rise ne ""} {
      lappend falls $time
      set rise {}
    }
  }
}
set rises [lsort -unique -real $rises]
set falls [lsort -unique -real $falls]
if {[llength $rises] != 1 || [llength $falls] != 1} {
  error "$stil_file: clk needs one pulse waveform, found rises {$rises} and falls {$falls}"
}
set rise [lindex $rises 0]
set fall [lindex $falls 0]

# An input changes at the time of its drive event. The input delay counts from the
# rising edge before that time, for max and min alike.
set input_delays [dict create]
set change_times [dict create]
foreach signal {scan_en rst_n} {
  set times {}
  foreach sequence [signal_events $table $groups $signal] {
    foreach event $sequence {
      lassign $event time name
      if {[regexp {^[DU](/[DU])?$} $name]} {
        lappend times $time
      }
    }
  }
  set times [lsort -unique -real $times]
  if {[llength $times] != 1} {
    error "$stil_file: $signal needs one drive time in a vector, found {$times}"
  }
  set change [lindex $times 0]
  if {$input_times eq "edge"} {
    set change $rise
  }
  dict set change_times $signal $change
  dict set input_delays $signal [expr {fmod(fmod($change - $rise, $period) + $period, $period)}]
}

# Test clock and inputs
# Setup uncertainty is 3% of the period, as the specification sets for every clock.
# The tester's edges are taken at the pins, so the inputs have no clock latency.
create_clock -name clk -period $period -waveform [list $rise $fall] [get_ports clk]
set_propagated_clock [get_clocks clk]
set setup_uncertainty [expr {0.03 * $period}]
set hold_uncertainty [sta::time_sta_ui 8e-12]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load [sta::capacitance_sta_ui 10e-15] [all_outputs]

# scan_mode is held for the whole test, scan_en and rst_n change once a vector
set_case_analysis 1 [get_ports scan_mode]
dict for {signal delay} $input_delays {
  set_input_delay -clock clk -max $delay [get_ports $signal]
  set_input_delay -clock clk -min $delay [get_ports $signal]
}

# On-chip variation as in sign-off, with twice the derate on the typical-only SRAMs
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers without parasitics must have no load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {![llength $pin]} {
    error "parasitics: unannotated driver [lindex $line 0] not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    error "parasitics: the net of [get_full_name $pin] has loads and no parasitics"
  }
  incr unannotated
}

# Ends by kind
set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
set clock_gates [get_cells -filter "ref_name =~ ICG*"]

# Reset bypass
# It is the one cell that rst_n and the synchronizer's second stage both reach through
# buffers and inverters alone. It is found by structure because the flow may remap it
# under another name (an AOI22 in place of the AO22).
proc cells_beyond_buffers {net} {
  set found [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach load [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        lappend nets [get_nets -of_objects $outputs]
      } else {
        dict set found [get_full_name $cell] $cell
      }
    }
  }
  return $found
}

set second_stage {}
foreach flop $scan_flops {
  if {[regexp {^u_reset_sync\.stage2_n} [get_full_name $flop]]} {
    lappend second_stage $flop
  }
}
if {[llength $second_stage] != 1} {
  error "reset bypass: [llength $second_stage] second stages of the reset synchronizer"
}
# The layout's repair may rebuild the bypass from several cells (an AND2, an AO21 and an
# OAI21 in the collared base), so both cones are followed through any logic, and the
# bypass is the nearest cell of both whose output reaches a register through buffers
# and inverters alone: the driver of the synchronized reset.
proc storage {cell} {
  string match -nocase {SDF*} [get_property $cell ref_name]
}
proc logic_cone {net limit} {
  set found [dict create]
  set front [list $net]
  for {set depth 1} {$depth <= $limit && [llength $front]} {incr depth} {
    set next {}
    foreach current $front {
      foreach load [get_pins -quiet -of_objects $current -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $found $name] || [storage $cell]} continue
        dict set found $name [list $depth $cell]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
    set front $next
  }
  return $found
}
proc reaches_register {cell} {
  set beyond [cells_beyond_buffers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
  dict for {name load} $beyond {
    if {[storage $load]} {
      return 1
    }
  }
  return 0
}
set from_stage [logic_cone [get_nets -of_objects [get_pins -of_objects $second_stage -filter "direction == output"]] 6]
set from_pin [logic_cone [get_nets -of_objects [get_ports rst_n]] 6]
set bypass_cells {}
set nearest 0
dict for {name entry} $from_stage {
  if {![dict exists $from_pin $name]} continue
  lassign $entry stage_depth cell
  set depth [expr {max($stage_depth, [lindex [dict get $from_pin $name] 0])}]
  if {![reaches_register $cell]} continue
  if {![llength $bypass_cells] || $depth < $nearest} {
    set bypass_cells [list $cell]
    set nearest $depth
  } elseif {$depth == $nearest} {
    lappend bypass_cells $cell
  }
}
if {[llength $bypass_cells] != 1} {
  error "reset bypass: [llength $bypass_cells] cells reached by both rst_n and the second stage that drive the reset"
}
set bypass [get_pins -of_objects $bypass_cells -filter "direction == output"]
puts "reset bypass [get_full_name $bypass] ([get_property $bypass_cells ref_name])"

# Kind of an end by the route that reaches it: scan_en, rst_n through the bypass, or
# rst_n alone, whose own ends are the synchronizer's first stage
proc end_kind {route pin} {
  set cell [get_cells -of_objects $pin]
  set kind [get_property $cell ref_name]/[get_property $pin lib_pin_name]
  switch -glob -- $route,$kind {
    scan_en,SDFH*/SE {return se_pins}
    scan_en,ICG*/SE {return te_pins}
    bypass,SDFH*/D {return reset_terms}
    bypass,ICG*/ENA {return gate_enables}
  }
  if {$route eq "direct" && [string match SDFH*/D $kind] && [string match u_reset_sync.* [get_full_name $cell]]} {
    return sync_stage
  }
  return other
}

# A few lines on one path: data cells, clock at the end and the check. A path from a
# port starts when the input changes, one from a register at the register's output.
proc path_lines {path check} {
  global rise input_delays
  set start [get_property $path startpoint]
  set source [get_full_name $start]
  set end [get_property $path endpoint]
  set end_cell [get_property [get_cells -of_objects $end] ref_name]
  set arrival [get_property $path arrival]
  set required [get_property $path required]
  if {[get_property $start is_port]} {
    set change [expr {$rise + [dict get $input_delays $source]}]
    set source_text [format "%s (changes at %.1f ps)" $source $change]
  } else {
    set change [get_property [lindex [get_property $path points] 0] arrival]
    set start_cell [get_property [get_cells -of_objects $start] ref_name]
    set source_text [format "%s (%s, switches at %.1f ps)" $source $start_cell $change]
  }
  set cells {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [get_property $pin direction] eq "output"} {
      lappend cells "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  set shown [lrange $cells 0 5]
  if {[llength $cells] > 6} {
    lappend shown "and [expr {[llength $cells] - 6}] more"
  }
  set edge [sta::time_sta_ui [$path target_clk_time]]
  set latency [sta::time_sta_ui [$path target_clk_delay]]
  set margin [sta::time_sta_ui [$path margin]]
  set pessimism [sta::time_sta_ui [$path check_crpr]]
  if {$check eq "setup"} {
    set uncertainty [expr {$edge + $latency + $pessimism - $margin - $required}]
  } else {
    set uncertainty [expr {$required - $edge - $latency - $margin - $pessimism}]
  }
  set lines {}
  lappend lines [format "  from %s to %s (%s)" $source_text [get_full_name $end] $end_cell]
  lappend lines [format "  data %.1f ps through %d cells: %s" [expr {$arrival - $change}] [llength $cells] \
    [join $shown ", "]]
  lappend lines [format "  clock edge %.1f ps, latency at the end %.1f ps, pessimism removed %.1f ps" \
    $edge $latency [expr {abs($pessimism)}]]
  lappend lines [format "  library %s %.1f ps, uncertainty %.1f ps" $check $margin $uncertainty]
  lappend lines [format "  arrival %.1f ps, required %.1f ps" $arrival $required]
  return $lines
}

# Worst path to each end, for setup and hold. The timer frees its paths at the next
# search, so the worst of each kind is written out before that.
set ends [dict create]
set worst [dict create]
set bypass_ends [dict create]
foreach {route source through} [list scan_en scan_en {} bypass rst_n $bypass direct rst_n {}] {
  set options [list -from [get_ports $source]]
  if {[llength $through]} {
    lappend options -through $through
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set batch [dict create]
    foreach path $paths {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {$route eq "bypass"} {
        dict set bypass_ends $name 1
      } elseif {$route eq "direct" && [dict exists $bypass_ends $name]} {
        continue
      }
      set kind [end_kind $route $pin]
      dict set ends $kind $name 1
      set slack [get_property $path slack]
      if {![dict exists $batch $kind] || $slack < [lindex [dict get $batch $kind] 0]} {
        dict set batch $kind [list $slack $path]
      }
    }
    dict for {kind found} $batch {
      lassign $found slack path
      if {![dict exists $worst $kind,$check] || $slack < [lindex [dict get $worst $kind,$check] 0]} {
        dict set worst $kind,$check [list $slack [get_full_name [get_property $path endpoint]] \
          [path_lines $path $check]]
      }
    }
  }
}

# Capture
# With scan_en at 0 and scan_mode at 1 every register takes its D, and the SRAM
# wrappers read their shadow registers. The scan links (SI pins) are left out,
# because in capture the flop ignores SI, and shift mode times them.
set capture_period $period
if {[info exists ::env(TEST_TIMING_CAPTURE_PERIOD)]} {
  set capture_period [sta::time_sta_ui [expr {$::env(TEST_TIMING_CAPTURE_PERIOD) * 1e-12}]]
}
set capture_hold_uncertainty $hold_uncertainty
if {[info exists ::env(TEST_TIMING_CAPTURE_HOLD_UNCERTAINTY)]} {
  set capture_hold_uncertainty [sta::time_sta_ui [expr {$::env(TEST_TIMING_CAPTURE_HOLD_UNCERTAINTY) * 1e-12}]]
}
set capture_setup_uncertainty [expr {0.03 * $capture_period}]

# A shorter capture period keeps the patterns' duty cycle
if {$capture_period != $period} {
  set high [expr {($fall - $rise) * $capture_period / $period}]
  create_clock -name clk -period $capture_period -waveform [list 0 $high] [get_ports clk]
  set_propagated_clock [get_clocks clk]
}
set_clock_uncertainty -setup $capture_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $capture_hold_uncertainty [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]

# Collar cells: shadow flops sit in an SRAM wrapper beside its macro, and the
# collar mux is what a shadow flop drives besides its scan link. Synthesis may merge
# the muxes of both kernel stores with the kernel select, so one cell can read two.
set wrappers [dict create]
foreach macro [get_cells -filter "ref_name =~ fakeram*"] {
  regsub {\.u_macro$} [get_full_name $macro] {} wrapper
  dict set wrappers $wrapper 1
}
set shadow_flops {}
foreach flop $scan_flops {
  if {[regexp {^(.*)\.shadow\[[0-9]+\]} [get_full_name $flop] -> wrapper] && [dict exists $wrappers $wrapper]} {
    lappend shadow_flops $flop
  }
}
set collar_muxes [dict create]
set unread_shadows 0
foreach flop $shadow_flops {
  set read 0
  foreach output [get_pins -of_objects $flop -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[get_property $load lib_pin_name] ne "SI"} {
        dict set collar_muxes [get_full_name [get_cells -of_objects $load]] 1
        set read 1
      }
    }
  }
  if {!$read} {
    incr unread_shadows
  }
}

set register_clocks [all_registers -clock_pins]
set capture_searches [list capture [list -from $register_clocks]]
if {[llength $shadow_flops]} {
  set shadow_clocks [get_pins -of_objects $shadow_flops -filter "lib_pin_name == CLK"]
  set shadow_data [get_pins -of_objects $shadow_flops -filter "lib_pin_name == D"]
  lappend capture_searches collar_read [list -from $shadow_clocks] \
    collar_write [list -from $register_clocks -to $shadow_data]
}
foreach {kind options} $capture_searches {
  dict set ends $kind [dict create]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set found {}
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] eq "SI"} continue
      dict set ends $kind [get_full_name $pin] 1
      set slack [get_property $path slack]
      if {![llength $found] || $slack < [lindex $found 0]} {
        set found [list $slack $path]
      }
    }
    if {[llength $found]} {
      lassign $found slack path
      dict set worst $kind,$check [list $slack [get_full_name [get_property $path endpoint]] \
        [path_lines $path $check]]
    }
  }
}

# Report
set titles {
  se_pins "scan_en to the SE pin of every scan flop"
  te_pins "scan_en to the test enable (SE) of every clock gate"
  reset_terms "rst_n through the reset bypass to register data pins"
  gate_enables "rst_n through the reset bypass to clock gate enables (ENA)"
  sync_stage "rst_n to the first stage of the reset synchronizer"
  other "other ends of scan_en or rst_n"
  capture "every path between registers in capture, scan links aside"
  collar_read "from a shadow register through its collar mux"
  collar_write "from the write data into a shadow register"
}
set report [open $report_file w]
puts $report "Test-mode timing, revision $revision, corner $corner"
puts $report "database $database"
puts $report "parasitics $parasitics"
puts $report "patterns $stil_file"
puts $report "inputs [expr {$input_times eq "edge" ? "moved to the clock edge" : "as the patterns give"}]"
puts $report [format "unannotated drivers %d, none with a load" $unannotated]
puts $report [format "clock period %.1f ps, rise %.1f ps, fall %.1f ps" $period $rise $fall]
foreach signal {scan_en rst_n} {
  puts $report [format "input %s changes at %.1f ps, input delay %.1f ps" $signal \
    [dict get $change_times $signal] [dict get $input_delays $signal]]
}
puts $report [format "uncertainty setup %.1f ps, hold %.1f ps" $setup_uncertainty $hold_uncertainty]
puts $report [format "cells scan flops %d, clock gates %d" [llength $scan_flops] [llength $clock_gates]]
puts $report [format "capture with scan_mode 1 and scan_en 0, period %.1f ps, uncertainty setup %.1f ps, hold %.1f ps" \
  $capture_period $capture_setup_uncertainty $capture_hold_uncertainty]
puts $report [format "collars shadow flops %d, read by %d cells, unread %d" [llength $shadow_flops] \
  [dict size $collar_muxes] $unread_shadows]
dict for {kind title} $titles {
  if {$kind eq "other" && ![dict exists $ends other]} continue
  puts $report ""
  puts $report "group $kind: $title"
  set count [expr {[dict exists $ends $kind] ? [dict size [dict get $ends $kind]] : 0}]
  puts $report "endpoints $count"
  foreach check {setup hold} {
    if {![dict exists $worst $kind,$check]} continue
    lassign [dict get $worst $kind,$check] slack end lines
    puts $report [format "%s slack %.1f ps at %s" $check $slack $end]
    puts $report [join $lines "\n"]
  }
  puts $report "end $kind"
}
puts $report ""
puts $report "run time [expr {[clock seconds] - $start_time}] s"
puts $report "end of report"
close $report
