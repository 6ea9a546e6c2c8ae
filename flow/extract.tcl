# Parasitics of each RC corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

set route_dir $::env(ROUTE_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
# Read the routed DEF, as sign-off does, so that its extractor sees the same wires
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $route_dir/route.def

# Restore the cut resistances of the technology LEF. The wire values of the layout stages set 2 ohm a via (Via1 to
# Via4) for their estimates and the database keeps them, while the LEF and sign-off's extraction give 20 ohm.
set lef [open $tech_lef]
set layer ""
set layer_type ""
set cuts {}
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set layer_type ""
  }
  regexp {^\s*TYPE\s+(\S+)} $line -> layer_type
  if {$layer_type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  }
}
close $lef
if {[dict size $cuts] < 5} {
  error "extract: only [dict size $cuts] cut resistances in $tech_lef"
}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
puts "extract: cut resistances in ohm: $cuts"

# Extract once with the kit's nominal rules
puts "extract: rules $rc_rules"
extract_parasitics -ext_model_file $rc_rules
set typical $views_dir/${top}_typ.spef
write_spef $typical
finish_step extraction

# Scale the capacitance of the max and min RC corners by 1.12 and 0.88 in the C_UNIT line, and keep the
# resistance. The kit's rules are nominal only. Its max and min rule sets for the open extractor
# (libs.tech/librelane/openrcx/*.magic.rules) put coupling capacitance about 12% above and below their nominal
# set, and sign-off writes the SPEFs of its slow and fast corners with these units.
proc write_corner {typical path scale} {
  set in [open $typical]
  set out [open $path w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "extract: unexpected unit line '$line' in $typical"
      }
      puts $out "*C_UNIT $scale PF"
      set scaled 1
      break
    }
    if {[string match {\*D_NET *} $line]} {
      break
    }
    puts $out $line
  }
  if {!$scaled} {
    error "extract: no C_UNIT line in the header of $typical"
  }
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  fcopy $in $out
  close $in
  close $out
  puts "extract: wrote $path with C_UNIT $scale PF"
}
write_corner $typical $views_dir/${top}_max.spef 1.12
write_corner $typical $views_dir/${top}_min.spef 0.88
finish_step corners
