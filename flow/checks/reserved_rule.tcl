# Every third M7 track of the block belongs to the fabric above it: x = 0.016 + 0.192k um. Returns the first
# reserved track, the M7 pitch and the step between reserved tracks, in database units.
proc reserved_m7_tracks {dbu} {
  set origin [expr {round(0.016 * $dbu)}]
  set pitch [expr {round(0.064 * $dbu)}]
  return [list $origin $pitch [expr {3 * $pitch}]]
}
