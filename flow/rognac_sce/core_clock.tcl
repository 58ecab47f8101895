# ===================================================================
# core_clock.tcl  Core clock branches balanced against the band
# ===================================================================

# The tree builder hangs the six cores on the first levels of the clock
# tree and balances them against the band's registers by the clock tree
# paths in the core's timing view. On the routed top the cores'
# registers (pin arrival plus the core's own mean latency) came 10 ps
# later at the slow corner than the band's on average, and the lower
# row 20 ps later, so the mean that the port budgets count from moved
# when the cores were timed flat. The buffers that clock cores alone
# take faster or slower flavours, leaf first, until each core's mean
# meets the band's. The swaps keep footprint and pins, so the routing
# stands.

namespace eval core_clock {
  variable master_name sce_core
  variable tolerance   2.0
}

# ===================================================================
# Measures
# ===================================================================

proc core_clock::core_pins {} {
  variable master_name
  set found {}
  foreach inst [get_cells -hierarchical -filter "ref_name == $master_name"] {
    lappend found [get_pins [get_full_name $inst]/clk]
  }
  return [lsort -command {apply {{a b} {
    string compare [get_full_name $a] [get_full_name $b]}}} $found]
}

# Clock arrival at a pin, midway between early and late, in ps
proc core_clock::arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0} {
    error "core_clock: no rising clk arrival at [get_full_name $pin]"
  }
  scan [string range $text [expr {$at + 10}] end] %f:%f early late
  return [expr {($early + $late) / 2.0}]
}

# The core's mean register latency, written beside its view by the
# core's view step (flow/sce_core/views.tcl)
proc core_clock::mean_latency {library} {
  set name [file rootname $library].latency
  if {![file exists $name]} {
    error "core_clock: no $name"
  }
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp -line {^mean_ps ([0-9.]+)$} $text -> value]} {
    error "core_clock: no mean_ps in $name"
  }
  return $value
}

proc core_clock::band_mean {corner} {
  set times [dict values [dict get [::clock_arrival::sinks clk] $corner]]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc core_clock::core_means {corner latency} {
  set means {}
  foreach pin [core_pins] {
    dict set means [get_full_name [get_cells -of_objects $pin]] [expr {[arrival $pin $corner] + $latency}]
  }
  return $means
}

proc core_clock::report {label corner band means} {
  set line [format "core_clock: %-8s %-5s band %.1f" $label $corner $band]
  dict for {name time} $means {
    regexp {gen_core\[(\d+)\]} $name -> index
    append line [format "  core%s %.1f" $index $time]
  }
  puts $line
}

# ===================================================================
# Branches
# ===================================================================

# Buffers of the clock network that reach cores and no band register,
# each with the cores below it, from the core pins upward
proc core_clock::core_chains {} {
  set below {}
  foreach pin [core_pins] {
    set core [get_full_name [get_cells -of_objects $pin]]
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} break
      set inst [get_cells -of_objects $driver]
      dict lappend below [get_full_name $inst] $core
      set net [get_nets -quiet -of_objects [get_pins [get_full_name $inst]/A]]
    }
  }

  return $below
}

proc core_clock::branch_buffers {} {
  set below [core_chains]

  # A buffer serves the cores alone when each of its loads is a core pin
  # or such a buffer; one that also feeds the band stays as it is
  set branch {}
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name cores} $below {
      if {[dict exists $branch $name]} continue
      set exclusive 1
      set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set load_inst [get_cells -of_objects $load]
        if {[get_property $load_inst ref_name] eq "sce_core"} continue
        if {![dict exists $branch [get_full_name $load_inst]]} { set exclusive 0 }
      }
      if {$exclusive} {
        dict set branch $name [lsort -unique $cores]
        set changed 1
      }
    }
  }
  return $branch
}

# Buffers of the tree that clock no core, by their depth below the clock
# port, from the root down
proc core_clock::band_levels {} {
  set chains [core_chains]
  set levels {}
  set nets [list [get_nets -of_objects [get_ports clk]]]
  set depth 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $load]
        if {![regexp {^(BUF|INV)} [get_property $inst ref_name]]} continue
        set name [get_full_name $inst]
        if {![dict exists $chains $name]} {
          dict lappend levels $depth $name
        }
        lappend next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      }
    }
    set nets $next
    incr depth
  }
  return $levels
}

# Where the band's registers come later than the cores' mean, whole levels
# of the band's own buffers take a faster flavour, from the root down, so
# the band moves as one and its skew stays; a level that takes the band
# under the cores' mean by more than the tolerance is set back.
proc core_clock::speed_band {slow slow_latency swap_proc} {
  variable tolerance
  set means [core_means $slow $slow_latency]
  set target [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]
  set band [band_mean $slow]
  set swaps 0
  dict for {depth names} [band_levels] {
    if {$band - $target <= $tolerance} break
    foreach step {1 2} {
      if {$band - $target <= $tolerance} break
      set changed {}
      foreach name $names {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set faster [dict get {R L L SL SL ""} [regsub {^.*_75t_} $master ""]]
        if {$faster eq ""} continue
        $swap_proc $inst [regsub {_75t_(R|L|SL)$} $master "_75t_$faster"]
        lappend changed $inst $master
      }
      if {![llength $changed]} break
      set now [band_mean $slow]
      if {$now < $target - $tolerance} {
        foreach {inst master} $changed { $swap_proc $inst $master }
        break
      }
      set band $now
      incr swaps [expr {[llength $changed] / 2}]
      puts [format "core_clock: band level %d one flavour faster, %d buffers, band %.1f ps" \
        $depth [expr {[llength $changed] / 2}] $band]
    }
  }
  return $swaps
}

# ===================================================================
# Balance
# ===================================================================

# One flavour step faster, R to L to SL, for the buffer nearest the
# cores among those whose cores all lie later than the band's mean by
# more than the tolerance; undone where a core falls below the band.
proc core_clock::balance {slow fast slow_latency fast_latency swap_proc} {
  variable tolerance
  set band [band_mean $slow]
  set means [core_means $slow $slow_latency]
  report tree $slow $band $means
  report tree $fast [band_mean $fast] [core_means $fast $fast_latency]
  set band_swaps 0
  incr band_swaps [speed_band $slow $slow_latency $swap_proc]
  set band [band_mean $slow]

  set branch [branch_buffers]
  set order [lsort -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} [lmap {name cores} $branch { list $name $cores }]]
  set swaps 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach entry $order {
      lassign $entry name cores
      set late 1
      foreach core $cores {
        if {[dict get $means $core] - $band <= $tolerance} { set late 0 }
      }
      if {!$late} continue
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set faster [dict get {R L L SL SL ""} [regsub {^.*_75t_} $master ""]]
      if {$faster eq ""} continue
      set faster_master [regsub {_75t_(R|L|SL)$} $master "_75t_$faster"]
      $swap_proc $inst $faster_master
      set now [core_means $slow $slow_latency]
      set under 0
      foreach core $cores {
        if {[dict get $now $core] < $band - $tolerance} { set under 1 }
      }
      if {$under} {
        $swap_proc $inst $master
        continue
      }
      set means $now
      incr swaps
      set changed 1
    }
  }
  # Cores earlier than the band by more than the tolerance: the buffer
  # nearest them takes one flavour slower, SL to L to R, undone where a
  # core comes later than the band by more than the tolerance
  set slowed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach entry $order {
      lassign $entry name cores
      set early 1
      foreach core $cores {
        if {$band - [dict get $means $core] <= $tolerance} { set early 0 }
      }
      if {!$early} continue
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set slower [dict get {SL L L R R ""} [regsub {^.*_75t_} $master ""]]
      if {$slower eq ""} continue
      $swap_proc $inst [regsub {_75t_(R|L|SL)$} $master "_75t_$slower"]
      set now [core_means $slow $slow_latency]
      set over 0
      foreach core $cores {
        if {[dict get $now $core] > $band + $tolerance} { set over 1 }
      }
      if {$over} {
        $swap_proc $inst $master
        continue
      }
      set means $now
      incr slowed
      set changed 1
    }
  }
  incr swaps $slowed

  report balanced $slow $band $means
  report balanced $fast [band_mean $fast] [core_means $fast $fast_latency]
  puts "core_clock: $band_swaps band and $swaps core branch buffer swaps"
}
