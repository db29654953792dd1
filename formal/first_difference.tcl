# First cycle of a replayed counterexample at which the two copies differ, and the signals
# Usage: tclsh formal/first_difference.tcl TRACE.vcd

set trace [open [lindex $argv 0]]

set ids [dict create]
set values [dict create]
set depth 0
set clock_id ""
set cycle 0
set time -1
set found 0

proc compare {} {
  global ids values
  set differing {}
  dict for {name id} $ids {
    if {![string match gold_* $name]} {
      continue
    }
    set port [string range $name 5 end]
    set gold [dict get $values $id]
    set gate [dict get $values [dict get $ids gate_$port]]
    if {$gold ne $gate} {
      lappend differing "$port: original $gold, mutated $gate"
    }
  }
  return [lsort $differing]
}

while {[gets $trace line] >= 0} {
  set line [string trim $line]

  # Declarations of the miter's own outputs
  if {[string match {$scope *} $line]} {
    incr depth
    continue
  }
  if {[string match {$upscope *} $line]} {
    incr depth -1
    continue
  }
  if {[string match {$var *} $line]} {
    set name [lindex $line 4]
    if {$depth == 1 && $name eq "in_clk"} {
      set clock_id [lindex $line 3]
    }
    if {$depth == 1 && ([string match gold_* $name] || [string match gate_* $name])} {
      dict set ids $name [lindex $line 3]
      dict set values [lindex $line 3] x
    }
    continue
  }

  # Time steps
  if {[string index $line 0] eq "#"} {
    if {$time >= 0} {
      set differing [compare]
      if {[llength $differing] > 0} {
        set found 1
        break
      }
    }
    set time [string range $line 1 end]
    continue
  }

  # Value changes
  if {[string index $line 0] eq "b"} {
    lassign $line value id
    set value [string range $value 1 end]
  } else {
    set value [string index $line 0]
    set id [string range $line 1 end]
  }
  if {[dict exists $values $id]} {
    dict set values $id $value
  }
  if {$id eq $clock_id && $value eq "1"} {
    incr cycle
  }
}
close $trace

if {!$found && $time >= 0} {
  set differing [compare]
  set found [expr {[llength $differing] > 0}]
}

if {!$found} {
  puts "no output differs in the trace"
  exit 1
}
puts "first difference in cycle $cycle after power-up (cycle 0)"
foreach item $differing {
  puts "  $item"
}
