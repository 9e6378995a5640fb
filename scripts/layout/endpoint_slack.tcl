# Setup slack of the worst endpoints at the slow corner, for the margin table

proc write_endpoint_slack {file count} {
  # One path per endpoint and up to count per path group, so the worst count
  # overall are among them whatever the groups are.
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack \
                      -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
  if {[dict size $worst] == 0} {
    error "write_endpoint_slack: no constrained setup endpoint"
  }

  set sorted [lsort -real -stride 2 -index 1 $worst]
  set handle [open $file w]
  puts $handle "endpoint slack_ps"
  foreach {endpoint slack} [lrange $sorted 0 [expr {2 * $count - 1}]] {
    puts $handle [format "%s %.1f" $endpoint $slack]
  }
  close $handle
}
