# Router check of boxes on a written database, in a session of its own
# The router keeps the design that it read at its first command in a session, so a check in the session that
# routed or edited the wires reads them as they were then. This session reads the database afresh.
#   CHECK_DB      database to read
#   CHECK_BOXES   file with one box a line, x1 y1 x2 y2 in database units
#   CHECK_REPORT  report that collects the markers of every box
#   CHECK_THREADS threads for the checker
set_thread_count $::env(CHECK_THREADS)
read_db $::env(CHECK_DB)
set channel [open $::env(CHECK_BOXES)]
set boxes [split [string trim [read $channel]] \n]
close $channel
set collected [open $::env(CHECK_REPORT) w]
set checked 0
foreach box $boxes {
  if {[llength $box] != 4} {
    error "a box is not four numbers: $box"
  }
  set part $::env(CHECK_REPORT).part
  file delete $part
  drt::check_drc -box $box -output_file $part
  if {![file exists $part]} {
    error "the router's check wrote no report for box $box"
  }
  set channel [open $part]
  puts -nonewline $collected [read $channel]
  close $channel
  incr checked
}
close $collected
file delete $::env(CHECK_REPORT).part
puts "checked $checked boxes"
