set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set kit_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The SRAM fast view is characterized at -55 C, the cells at -40 C.
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typical typ_1p20V_25C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typical typ_1p20V_25C}

proc cell_liberty {corner} {
  return $::kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $::cell_corners $corner].lib
}

proc sram_liberty {master corner} {
  return $::kit_root/sg13g2_sram/lib/${master}_[dict get $::sram_corners $corner].lib
}

proc sram_lef {master} {
  return $::kit_root/sg13g2_sram/lef/$master.lef
}

# openroad only
proc read_kit {macros corners} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $macros {
    read_lef [sram_lef $master]
  }
  read_libraries $macros $corners
}

proc read_libraries {macros corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [cell_liberty $corner]
    foreach master $macros {
      read_liberty -corner $corner [sram_liberty $master $corner]
    }
  }
}

# Reading the SDC stops on any warning, so that a constraint that matches
# nothing fails the stage instead of leaving paths unconstrained.
proc read_constraints {path} {
  set ::constraint_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    ::sta::sta_warn_lenient $id $message
    lappend ::constraint_warnings "STA-$id $message"
  }
  set failed [catch {read_sdc $path} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    error "$path: $message"
  }
  if {[llength $::constraint_warnings]} {
    error "$path: [llength $::constraint_warnings] warnings, first: [lindex $::constraint_warnings 0]"
  }
}

proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup is not clean"
  }
}
