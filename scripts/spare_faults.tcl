# A bad copy of a final layout for the spare check: the first NAND2 spare of the list, or else its first spare,
# removed or turned to another threshold. Dont-touch is taken off the cell, and off its nets for the removal, and put
# back on the resized cell, so that the copy differs in the one property.
foreach name {SPARES_DB SPARES_LIST FAULT FAULT_DB} {
  if {![info exists ::env($name)]} { error "spare faults: $name is not set" }
}
foreach file [list $::env(SPARES_DB) $::env(SPARES_LIST)] {
  if {![file readable $file]} { error "spare faults: $file cannot be read" }
}

set handle [open $::env(SPARES_LIST)]
set chosen ""
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
  lassign $line name master
  if {$chosen eq ""} { set chosen $name }
  if {[string match NAND2* $master]} {
    set chosen $name
    break
  }
}
close $handle
if {$chosen eq ""} { error "spare faults: $::env(SPARES_LIST) lists no spare" }

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set inst [$block findInst $chosen]
if {$inst eq "NULL"} { error "spare faults: $chosen is not in $::env(SPARES_DB)" }
$inst setDoNotTouch 0

switch $::env(FAULT) {
  removed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
    puts "fault: removed $chosen"
  }
  resized {
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem threshold]} {
      set other $stem[expr {$threshold eq "R" ? "L" : "R"}]
    } else {
      error "spare faults: cannot name another threshold of $master"
    }
    set replacement [[ord::get_db] findMaster $other]
    if {$replacement eq "NULL"} { error "spare faults: no master $other" }
    $inst swapMaster $replacement
    $inst setDoNotTouch 1
    puts "fault: resized $chosen from $master to $other"
  }
  default { error "spare faults: unknown fault $::env(FAULT)" }
}
write_db $::env(FAULT_DB)
