# Liberty for the flow's own timing sessions, as sign-off times the clock gates

# The kit's ICG cells give their CLK to GCLK arcs the condition
# when : "(ENA) + (!ENA * SE)". OpenSTA then passes no clock edge through a gate
# whose ENA or SE is held at 1 by case analysis, so the registers behind it go
# untimed in that mode; sign-off times them. In shift, scan_en holds SE at 1 and
# scan_clk reaches frm_clk and the partitions' frm_clk pins through the divider
# gate. Run 15's ECO timed those paths without the gate, read +15 ps of hold on
# scan_in[23] into u_port_6 where sign-off read -25.2 ps at FF, and so left the
# miss in place.
#
# read_corner_liberty reads each corner's Liberty as the flow's read_liberty.tcl
# does, and takes a run-time copy without that condition for each file that
# holds an ICG cell. The copies are written under the run's objects folder,
# outside the repository.

# Return a Liberty file's text, unpacked if it is gzipped
proc liberty_text { path } {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if { [string match *.gz $path] } {
    set data [zlib gunzip $data]
  }
  return [encoding convertfrom utf-8 $data]
}

# Return the path to read for a Liberty file: the file itself, or a copy whose
# ICG arcs have no condition
proc icg_liberty { path folder } {
  set text [liberty_text $path]
  if { ![regexp {cell \(ICG} $text] } {
    return $path
  }
  set pattern {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set count [regsub -all $pattern $text "" patched]
  if { $count == 0 } {
    utl::error FLW 770 "$path has ICG cells but no conditioned CLK to GCLK arc."
  }
  set name [regsub {\.gz$} [file tail $path] ""]
  set copy $folder/$name
  # Write the copy under a name of this process first, so that sessions running
  # side by side never read a half-written file
  set partial $copy.[pid]
  set channel [open $partial wb]
  puts -nonewline $channel [encoding convertto utf-8 $patched]
  close $channel
  file rename -force $partial $copy
  utl::info FLW 771 "Read $name with $count ICG arcs unconditioned."
  return $copy
}

# Read the Liberty of every corner in CORNERS
proc read_corner_liberty { } {
  set folder $::env(OBJECTS_DIR)/liberty_icg
  file mkdir $folder
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach path $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner [icg_liberty $path $folder]
    }
  }
}
