# tclsh scripts/drop_driving_cells.tcl SOURCE TARGET
# Writes SOURCE without its set_driving_cell commands. The timing views are
# written from this copy: a driving cell on the clock port would be counted
# into every arc of the model.
lassign $argv source target
if {$source eq "" || $target eq ""} {
  puts stderr "usage: tclsh drop_driving_cells.tcl SOURCE TARGET"
  exit 2
}

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# whole commands, continued lines included
set kept {}
set dropped 0
set command ""
foreach line $lines {
  append command $line
  if {![info complete "$command\n"] || [regexp {(^|[^\\])(\\\\)*\\$} $line]} {
    append command \n
    continue
  }
  if {[regexp {^\s*set_driving_cell\M} $command]} {
    incr dropped
  } else {
    lappend kept $command
  }
  set command ""
}
if {$command ne ""} {
  lappend kept $command
}

# a driving cell inside a block or a proc can't be dropped line by line
set text [join $kept \n]
if {!$dropped} {
  puts stderr "drop_driving_cells: $source has no set_driving_cell command"
  exit 1
}
if {[regexp -line {^\s*(?![#\s]).*\mset_driving_cell\M.*$} $text found]} {
  puts stderr "drop_driving_cells: $source keeps a driving cell inside a block: [string trim $found]"
  exit 1
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "drop_driving_cells: $target, $dropped command(s) dropped"
