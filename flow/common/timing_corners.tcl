# Timing corners as sign-off reads them, for the stages from the ECO on and
# the project's own timing scripts: sourced after flow/common/kit.tcl.
#
# Liberty. Sign-off reads the cell Liberty of the flow platform
# ($FLOW_HOME/platforms/ihp-sg13g2/lib), an earlier revision of the kit's
# copy. Their delay tables agree to about four digits, but the kit's copy
# gives each input pin a capacitance range, whose upper end the timer takes
# for setup, where the platform's gives one value. On the release run's
# partition (p08) the same session read its worst path at -0.207 ns with the
# kit's copy and at -0.077 ns, sign-off's figure, with the platform's. The
# stages up to routing keep the kit's copy, which reads setup a little worse.
proc cell_liberty {corner} {
  return $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $::cell_corners $corner].lib
}

# Extraction. The kit's OpenRCX rules hold the nominal capacitance only.
# Sign-off times the slow corner at that capacitance times 1.12 and the fast
# corner at times 0.88 (the note of its corners check), by the C_UNIT line of
# each corner's SPEF ("*C_UNIT 1.12 PF"). The flow writes its SPEF in the
# same way, one file a corner. In p08 the flow's finish read +0.292 ns of
# setup at the slow corner on the one nominal SPEF, where sign-off read
# -0.077 ns.
set spef_cap_scale {slow 1.12 typical 1.0 fast 0.88}

# ROOT.spef holds the nominal capacitance, which is the typical corner's, and
# ROOT_slow.spef and ROOT_fast.spef the scaled one.
proc corner_spef {root corner} {
  if {![dict exists $::spef_cap_scale $corner]} {
    error "corner_spef: no capacitance scale for corner $corner"
  }
  if {$corner eq "typical"} {
    return $root.spef
  }
  return ${root}_$corner.spef
}

# Writes the extracted parasitics as ROOT.spef and the scaled copies for the
# slow and fast corners. The copies differ from ROOT.spef in the C_UNIT line
# alone.
proc write_corner_spefs {root} {
  write_spef $root.spef
  scale_spef $root.spef
}

proc scale_spef {path} {
  set root [file rootname $path]
  set file [open $path r]
  set text [read $file]
  close $file
  set unit "\n*C_UNIT 1 PF\n"
  set at [string first $unit [string range $text 0 4095]]
  if {$at < 0} {
    error "scale_spef: $path has no line '*C_UNIT 1 PF' in its header"
  }
  foreach corner {slow fast} {
    set scale [dict get $::spef_cap_scale $corner]
    set file [open [corner_spef $root $corner] w]
    puts -nonewline $file [string replace $text $at [expr {$at + [string length $unit] - 1}] "\n*C_UNIT $scale PF\n"]
    close $file
  }
}

# In a session with several corners, each corner reads its own SPEF.
proc read_corner_spefs {root corners} {
  foreach corner $corners {
    set path [corner_spef $root $corner]
    if {![file readable $path]} {
      error "read_corner_spefs: missing $path"
    }
    read_spef -corner $corner $path
  }
}
