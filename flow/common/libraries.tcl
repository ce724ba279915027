# Kit views at one corner, for both levels: the slow one unless KIT_CORNER names TT or FF

set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef $tech_lef
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $platform lef $macro.lef]
}
foreach view $block_views {
  read_lef [dict get $view lef]
}

# One corner, KIT_CORNER or else the slow one, unless the level's settings list kit_corners.
# With more than one, each is a timing corner of its own, named in lower case.
if {![info exists kit_corners]} {
  set kit_corners [list [expr {[info exists ::env(KIT_CORNER)] ? $::env(KIT_CORNER) : "SS"}]]
}
set kit_corner [lindex $kit_corners 0]
if {[llength $kit_corners] > 1} {
  define_corners {*}[string tolower $kit_corners]
}

# The kit's releases of 2021 and 2022 only; a later FF copy of the RVT gates would load twice.
# The SRAMs have a typical view only, which serves every corner.
proc corner_libraries {corner} {
  global platform macro_masters block_views
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files {*}[lsort [glob [file join $platform lib NLDM asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]]]
  }
  foreach macro $macro_masters {
    lappend files [file join $platform lib NLDM $macro.lib]
  }
  foreach view $block_views {
    if {[dict exists $view libs $corner]} {
      lappend files [dict get $view libs $corner]
    } else {
      lappend files [dict get $view lib]
    }
  }
  return $files
}
foreach corner $kit_corners {
  set scope [expr {[llength $kit_corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
  foreach library [corner_libraries $corner] {
    read_liberty {*}$scope $library
  }
}

# Sizing and buffering keep to the cells that synthesis may use, and never pick the
# flop without a scan twin or the fractional drive strengths, which crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICGx*DC_*}

source [file join $platform setRC.tcl]
set_extraction_rules_file [file join $platform rcx_patterns.rules]
