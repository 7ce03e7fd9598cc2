set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# slow and fast corners, every threshold flavour of the block
# Each family is named with its date as in the platform's configuration, because a wildcard on the date also finds
# a second fast RVT file of the simple family that the kit ships.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib*]
      if {[llength $files] != 1} {
        error "[llength $files] files of the $family $vt library at $process in $lib_dir, not one"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
