# Clover-PVA abstract and constraints for the parent

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
set handoff_dir $::env(FLOW_HANDOFF)
file mkdir $handoff_dir

read_libraries slow
set release $::env(FLOW_RELEASE_STAGE)
read_db $results_dir/$release.odb
read_constraints {func shift} slow
read_spef -corner slow $results_dir/$release.slow.spef
read_spef -corner shift_slow $results_dir/$release.slow.spef

# Put a title of our own in place of the comment lines that the writer sets above a view's first statement. Those
# name the tool and its build, so the committed views would change with the tool on an unchanged layout.
proc retitle_view {path title} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set first 0
  foreach line $lines {
    if {![regexp {^\s*(#.*|/\*.*\*/\s*)?$} $line]} break
    incr first
  }
  set file [open $path w]
  puts $file $title
  puts -nonewline $file [join [lrange $lines $first end] \n]
  close $file
}

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $handoff_dir/clover_pva.lef
retitle_view $handoff_dir/clover_pva.lef "# clover_pva abstract, written by flow/handoff.tcl from the final layout"

# Write each mode's constraints as resolved on this layout. The port budgets come out as plain delays from the
# reference pins that the mean clock arrival picked, so the files source no script.
foreach mode {func shift} {
  set_mode $mode
  set path $handoff_dir/clover_pva_$mode.sdc
  write_sdc $path
  retitle_view $path "# clover_pva $mode mode, written by flow/handoff.tcl from the final layout"
}
puts "handoff: abstract and constraints written"

check_constraints handoff
stage_checks {clocked setup hold limits}
