# ============================================================================
# libraries.tcl : ASAP7 Liberty files of one corner for flat timing
# ============================================================================
set ::env(FLOW_VT)     "LVT RVT SLVT"
set ::env(FLOW_MACROS) "fakeregfile_64x64 fakeregfile_128x64"

# The platform's message filter is written for OpenROAD
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source $::env(PROJECT_DIR)/flow/common/platform.tcl

# The kit's ICG cells enable their rising clock arc only when ENA or SE is
# true, so a gate held open passes no edge in OpenSTA and its registers go
# untimed. The SEQ files are read from copies with that condition removed.
proc mended_library {file folder} {
  set copy $folder/[file tail $file]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      error "no ICG clock arc condition found in $file"
    }
    file mkdir $folder
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
  }
  return $copy
}

proc flat_libraries {corner folder} {
  global corner_process

  set files {}
  foreach file [corner_libraries [dict get $corner_process $corner]] {
    if {![file exists $file]} {
      error "missing Liberty file $file"
    }
    if {[string match *_SEQ_* [file tail $file]]} {
      set file [mended_library $file $folder]
    }
    lappend files $file
  }
  return $files
}
