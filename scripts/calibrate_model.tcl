# ============================================================================
# calibrate_model.tcl : a partition timing model shifted onto its flat slack
# ============================================================================
# tclsh calibrate_model.tcl MODEL_LIB FLAT_TSV MODEL_TSV OUT_LIB LATE EARLY
#
# FLAT_TSV and MODEL_TSV are the boundary slacks of one corner that
# model_check.tcl writes (check, kind, port, slack in ps, inner end), timed
# flat and through MODEL_LIB under the same constraints. For each port the
# difference d = model slack - flat slack is taken out of the model:
#   input,  setup: d is added to the setup constraints
#   input,  hold:  d is added to the hold constraints
#   output, setup: a late clock-to-output arc, the delay plus d / LATE
#   output, hold:  an early clock-to-output arc, the delay less d / EARLY,
#                  and never later than the late arc
# LATE and EARLY are the cell derates that the top applies to the model's
# delay arcs; timing checks are not derated.
#
# write_timing_model leaves the derates out of its check arcs, takes each
# check at an ideal input edge and gives clock-to-output its late path only,
# so its figures are optimistic on both sides. The shift is a constant for
# each port and check, found at the drive and load of the model check's
# constraints; the tables keep their slopes.
#
# Liberty gives a delay arc one table for both analyses. OpenSTA keeps only
# the first of two unconditional arcs between the same pins, and both of two
# arcs under complementary conditions unless case analysis holds the
# condition's pin. The late arc is therefore written under 'clk' and the
# early one under '!clk': the clock pin is never held, so a max analysis
# takes the late arc and a min analysis the early one.
lassign $argv model_lib flat_tsv model_tsv out_lib late early
if {$out_lib eq "" || ![string is double -strict $late] || ![string is double -strict $early]} {
  puts stderr "usage: calibrate_model.tcl MODEL_LIB FLAT_TSV MODEL_TSV OUT_LIB LATE EARLY"
  exit 2
}

source [file join [file dirname [info script]] model_check_figures.tcl]

# {check kind port} -> slack
proc read_slacks {file} {
  return [dict map {key figure} [read_figures $file] {lindex $figure 0}]
}

set flat  [read_slacks $flat_tsv]
set model [read_slacks $model_tsv]
set shifts {}
dict for {key slack} $model {
  if {[lindex $key 1] eq "through"} {
    error "a path through the partition ([lindex $key 2]) has no calibration"
  }
  if {![dict exists $flat $key]} {
    error "[join $key { }] is timed in the model only"
  }
  dict set shifts $key [expr {$slack - [dict get $flat $key]}]
}
dict for {key slack} $flat {
  if {![dict exists $model $key]} {
    error "[join $key { }] is timed flat only"
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# Each values(...) line of the named tables in a timing group gets the shift
# (with a cap, no value above that value plus cap_shift).
proc shift_group {lines tables shift {cap_shift ""}} {
  set out {}
  set table ""
  foreach line $lines {
    if {[regexp {^\s*(\w+)\([^)]*\)\s*\{\s*$} $line -> name]} {
      set table $name
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      set table ""
    }
    if {$table in $tables && [regexp {^(\s*values\(")(.*)("\);?\s*)$} $line -> head numbers tail]} {
      set shifted {}
      foreach value [split $numbers ","] {
        set value [string trim $value]
        if {![string is double -strict $value]} {
          error "unreadable table value '$value'"
        }
        set new [expr {$value + $shift}]
        if {$cap_shift ne ""} {
          set new [expr {min($new, $value + $cap_shift)}]
        }
        lappend shifted [format %.5f $new]
      }
      lappend out "$head[join $shifted ,]$tail"
      incr ::shifted_lines
    } elseif {$table in $tables && [regexp {^\s*values\(} $line]} {
      error "unreadable table line '[string trim $line]'"
    } else {
      lappend out $line
    }
  }
  return $out
}

proc condition {lines when} {
  set out {}
  foreach line $lines {
    lappend out $line
    if {[regexp {^(\s*)timing_type\s*:\s*rising_edge\s*;} $line -> indent]} {
      lappend out "${indent}when : \"$when\";"
    }
  }
  return $out
}

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
set channel [open $model_lib]
set lines [split [read $channel] "\n"]
close $channel

set out {}
set pin ""
set group {}
set depth 0
set shifted_lines 0
set counts {constraint 0 clock_to_output 0}
set unshifted {}
set used {}
foreach line $lines {
  if {$depth > 0} {
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth > 0} continue

    # A whole timing() group of the current pin
    set text [join $group "\n"]
    set type ""
    regexp {timing_type\s*:\s*(\w+)\s*;} $text -> type
    set related ""
    regexp {related_pin\s*:\s*"([^"]+)"} $text -> related
    if {[regexp {\mwhen\s*:} $text]} {
      error "pin $pin: a conditional timing group is already there"
    }
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      # The clock pin's insertion, as written
      lappend out {*}$group
    } elseif {$related ne "clk"} {
      error "pin $pin: a $type group related to '$related', not clk"
    } elseif {$type in {setup_rising hold_rising}} {
      set key [list [expr {$type eq "setup_rising" ? "setup" : "hold"}] input $pin]
      if {[dict exists $shifts $key]} {
        lappend out {*}[shift_group $group {rise_constraint fall_constraint} [dict get $shifts $key]]
        dict incr counts constraint
        dict set used $key 1
      } else {
        lappend unshifted $pin
        lappend out {*}$group
      }
    } elseif {$type eq "rising_edge"} {
      set late_key  [list setup output $pin]
      set early_key [list hold output $pin]
      if {[dict exists $shifts $late_key] && [dict exists $shifts $early_key]} {
        set late_shift  [expr {[dict get $shifts $late_key] / $late}]
        set early_shift [expr {-[dict get $shifts $early_key] / $early}]
        lappend out {*}[condition [shift_group $group {cell_rise cell_fall} $late_shift] clk]
        lappend out {*}[condition [shift_group $group {cell_rise cell_fall} $early_shift $late_shift] !clk]
        dict incr counts clock_to_output
        dict set used $late_key 1
        dict set used $early_key 1
      } elseif {[dict exists $shifts $late_key] || [dict exists $shifts $early_key]} {
        error "pin $pin: a clock-to-output figure on one side only"
      } else {
        lappend unshifted $pin
        lappend out {*}$group
      }
    } else {
      error "pin $pin: timing type '$type' has no calibration"
    }
    set group {}
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    lappend out $line
  } elseif {[regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
    set group [list $line]
    set depth 1
  } else {
    lappend out $line
  }
}
if {$depth != 0} {
  error "$model_lib: a timing group does not end"
}
dict for {key shift} $shifts {
  if {![dict exists $used $key]} {
    error "[join $key { }] has a boundary figure but no arc in $model_lib"
  }
}
if {[dict get $counts constraint] + [dict get $counts clock_to_output] == 0} {
  error "$model_lib: no arc was calibrated"
}

set channel [open $out_lib.new w]
puts -nonewline $channel [join $out "\n"]
close $channel
file rename -force $out_lib.new $out_lib
puts "calibrated [dict get $counts constraint] check arcs and\
  [dict get $counts clock_to_output] clock-to-output arcs ($shifted_lines tables)"
puts "arcs without a boundary figure, as written: [llength $unshifted]\
  ([join [lsort -unique $unshifted] { }])"
