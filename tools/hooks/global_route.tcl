# Global route with the overflow check

# Read the overflow back from the messages
# laypnr's global_route ends without an error while edges exceed only the
# adjusted capacity, so an edge short of real tracks is found in its last
# overflow line.
utl::redirectStringBegin
global_route -congestion_report_file $reports/7_route_congestion.rpt -verbose
set global_log [utl::redirectStringEnd]
puts $global_log
set short_edges -1
foreach {line count} [regexp -all -inline -line {Overflow: .*?(\d+) edges short of tracks} $global_log] {
  set short_edges $count
}
if {[regexp {all have free tracks} $global_log]} {
  set short_edges 0
}
if {$short_edges < 0} {
  utl::error FLW 70 "no overflow figure in the global route's messages"
}
puts "route: $short_edges gcell edges short of tracks after global routing"
if {$short_edges > 0} {
  utl::error FLW 71 "global routing overflows on $short_edges gcell edges"
}
