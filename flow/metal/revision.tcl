# Revision 3

# Move the reader of every revision bit whose value changes to the other tie cell of its pair. From revision 2,
# only bit 0 changes.
set revision 3
for {set bit 0} {$bit < 8} {incr bit} {
  set wrapper "u_ahb_regs.revision_bit\[$bit\].u_tie"
  set wanted [expr {($revision >> $bit) & 1 ? "high" : "low"}]
  set other [expr {$wanted eq "high" ? "low" : "high"}]
  set source [[ord::get_db_block] findInst $wrapper.u_$other]
  set net NULL
  foreach iterm [$source getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
  if {$net eq "NULL"} continue
  set target_pin [expr {$wanted eq "high" ? "L_HI" : "L_LO"}]
  set target "u_ahb_regs.revision_bit\\\[$bit\\\].u_tie.u_$wanted.[string tolower $target_pin]"
  move_pin $wrapper.u_$wanted $target_pin $target
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { move_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $target }
  }
}
