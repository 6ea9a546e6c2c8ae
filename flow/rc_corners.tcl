# RC corners of the routed design

# RC corner of each timing corner, and the capacitance unit of its SPEF
set rc_of_corner {slow max fast min}
set rc_unit {max 1.12 min 0.88 typ 1}

# Time the routed design with the cell views of the kit's OpenROAD platform, which sign-off reads. They are an
# earlier characterization (revision 0.1.3) than the kit's own (0.1.4), which synthesis and the layout stages
# read. The kit's own views are slower, so with them the routed setup slack would read well below sign-off's.
proc use_signoff_cell_views {} {
  set lib_dir [file dirname $::platform_lef_dir]/lib
  set slow $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  set fast $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach lib [list $slow $fast] {
    if {![file readable $lib]} {
      error "rc corners: no cell view $lib"
    }
  }
  set ::slow_libs [lreplace $::slow_libs 0 0 $slow]
  set ::fast_libs [lreplace $::fast_libs 0 0 $fast]
}

# Load one timing corner alone, as sign-off does, so that the annotation check below covers it
proc read_corner {corner} {
  if {![dict exists $::rc_of_corner $corner]} {
    error "rc corners: unknown corner '$corner'"
  }
  foreach lib [set ::${corner}_libs] {
    read_liberty $lib
  }
}

# Read the SPEF of a corner after checking that its capacitance unit is the corner's RC
proc read_corner_parasitics {corner path} {
  if {$path eq "" || ![file exists $path] || [file size $path] == 0} {
    error "rc corners: no parasitics '$path' for the $corner corner"
  }
  set rc [dict get $::rc_of_corner $corner]
  set in [open $path]
  set unit ""
  while {[gets $in line] >= 0 && ![string match {\*D_NET *} $line]} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} {
      break
    }
  }
  close $in
  if {$unit eq ""} {
    error "rc corners: no C_UNIT line in the header of $path"
  }
  if {$unit != [dict get $::rc_unit $rc]} {
    error "rc corners: $path has C_UNIT $unit PF, not the [dict get $::rc_unit $rc] of $rc RC for the $corner corner"
  }
  read_spef $path
  check_annotation $path
  return $rc
}

# A spare cell has every input on a tie cell's net and every output on no net, until a metal-only ECO uses it
proc spare_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
      continue
    }
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    set drivers [lmap pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set pin
    }]
    if {[llength $drivers] != 1 || ![string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Stop on any driver that the SPEF leaves without parasitics
proc check_annotation {path} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "rc corners: cannot read the annotation report of $path"
  }
  # Accept inputs that reach no pin (the unread stream bits), the open outputs of spare cells and drivers that
  # no pin loads, which have no wire to extract
  set unannotated {}
  if {$missing != 0 && [regexp {Found \d+ unannotated drivers\.\n(.*?)Found \d+ partially} $text -> names]} {
    set unread {}
    set unloaded {}
    set open_outputs 0
    foreach name [split [string trim $names] \n] {
      set name [string trim $name]
      set port [[ord::get_db_block] findBTerm $name]
      if {$port ne "NULL" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
        lappend unread $name
        continue
      }
      set slash [string last "/" $name]
      set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$slash > 0 && $inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] eq "NULL" && [spare_cell $inst]} {
          incr open_outputs
          continue
        }
        # A driver alone on its net, such as a gate that a metal-only ECO left unused, loads no wire
        if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [llength [[$iterm getNet] getITerms]] == 1 && ![llength [[$iterm getNet] getBTerms]]} {
          lappend unloaded $name
          continue
        }
      }
      lappend unannotated $name
    }
    if {[llength $unread]} {
      puts "rc corners: inputs that reach no pin, without parasitics: [join $unread {, }]"
    }
    if {$open_outputs} {
      puts "rc corners: open outputs of spare cells, without parasitics: $open_outputs"
    }
    if {[llength $unloaded]} {
      puts "rc corners: drivers alone on their nets, without parasitics: [join $unloaded {, }]"
    }
    set missing [expr {$missing - [llength $unread] - [llength $unloaded] - $open_outputs}]
  }
  if {$missing != 0 || $partial != 0} {
    set first [expr {[llength $unannotated] ? ", first [join [lrange $unannotated 0 2] {, }]" : ""}]
    set lines [lrange [split [string trim $text] \n] 0 12]
    error "rc corners: $missing drivers without and $partial with partial parasitics in $path$first\n[join $lines \n]"
  }
  puts "rc corners: every driver annotated from $path"
}

# Name a corner and its RC in report lines
proc corner_label {corner} {
  return "$corner corner, [dict get $::rc_of_corner $corner] RC"
}
