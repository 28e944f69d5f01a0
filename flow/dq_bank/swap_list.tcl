# ============================================================================
# swap_list.tcl : the threshold swap list of the swap and final stages
# ============================================================================
# Each line names a cell and its new master, as a Tcl list. A swap keeps
# the cell's footprint and pins, so the route stands as it is.

proc write_swap_list {file insts} {
  set list [open $file.new w]
  foreach inst $insts {
    puts $list [list [$inst getName] [[$inst getMaster] getName]]
  }
  close $list
  file rename -force $file.new $file
}

proc apply_swap_list {file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set channel [open $file]
  set swaps 0
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 2} {
      utl::error FLW 64 "unparsed line of [file tail $file]: $line"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" ||
        [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}] ne [regsub {_(L|R|SL)$} $master_name {}]} {
      utl::error FLW 65 "[file tail $file] names $name as $master_name, which is no threshold swap of the database"
    }
    if {![$inst swapMaster $master]} {
      utl::error FLW 66 "$name could not take $master_name"
    }
    incr swaps
  }
  close $channel
  return $swaps
}
