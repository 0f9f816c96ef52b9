# -----------------------------------------------------------------------------
# make_tech.tcl : technology set-up generated from the ASAP7 platform
# -----------------------------------------------------------------------------
# Usage: tclsh make_tech.tcl OUTPUT_DIR

set platform   $env(FLOW_HOME)/platforms/asap7
set output_dir [file normalize [lindex $argv 0]]
set vt_tags    {R L SL}
set macros     {fakeram_256x128 fakeram_256x64 fakeram7_2048x39}

file mkdir $output_dir/lib $output_dir/cells

proc read_text {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# =============================================================================
# Liberty by corner
# =============================================================================
# The file names come from the platform's templates, so a kit update that
# renames a library shows up here rather than as a missing cell later.

set makefile [string map [list "\\\n" " "] [read_text $platform/config.mk]]
array set corner_key {SS WC FF BC TT TC}
array set lib_files {}
array set lib_cells {}

foreach corner {SS FF TT} {
  set key $corner_key($corner)
  if {![regexp -line "^export ${key}_NLDM_LIB_FILES_T\\s*=\\s*(.*)$" $makefile -> templates]} {
    error "no ${key}_NLDM_LIB_FILES_T in $platform/config.mk"
  }
  file mkdir $output_dir/lib/$corner
  set lib_files($corner) {}
  foreach vt_tag $vt_tags {
    foreach template $templates {
      set source [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $vt_tag] $template]
      set target $output_dir/lib/$corner/[file tail [regsub {\.gz$} $source {}]]
      set text [read_text $source]
      write_text $target $text
      lappend lib_files($corner) $target
      foreach {match cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
        set lib_cells($cell) 1
      }
    }
  }
}

set all_cells [lsort [array names lib_cells]]

# =============================================================================
# Cell lists
# =============================================================================

proc cells_matching {patterns} {
  global all_cells
  set result {}
  foreach cell $all_cells {
    foreach pattern $patterns {
      if {[string match $pattern $cell]} {
        lappend result $cell
        break
      }
    }
  }
  return $result
}

proc with_tags {bases tags} {
  set result {}
  foreach base $bases {
    foreach tag $tags {
      lappend result ${base}_ASAP7_75t_$tag
    }
  }
  return $result
}

# weak and special cells
set weak_cells    {*xp33_* *xp25_* *xp2_*}
set no_scan_twin  {DFFHQx4_* DFFL* DFFASRHQN*}
set latches       {DHL* DLL*}
set test_cells    {SDF* ICG*}
set clock_cells   {CKINVDC*}
set delay_cells   {HB*}
set low_vt_flops  {DFF*_L DFF*_SL SDF*_L SDF*_SL ICG*_L ICG*_SL}

# Flops without a scan twin are barred, so that every register can be
# swapped to SDFH after synthesis.
set cell_list(dont_use_synth) [cells_matching [concat \
  $weak_cells $no_scan_twin $latches $test_cells $clock_cells $delay_cells $low_vt_flops]]

# Scan flops and clock gates stay usable here, RVT only.
set cell_list(dont_use_place) [cells_matching [concat \
  $weak_cells $no_scan_twin $latches $clock_cells $delay_cells $low_vt_flops BUFx24_*]]

set cell_list(repair_buffers) [with_tags {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} $vt_tags]
set cell_list(cts_buffers)    [with_tags {BUFx4 BUFx6f BUFx8 BUFx12 BUFx12f BUFx16f} R]
set cell_list(cts_inverters)  [with_tags {CKINVDCx5p33 CKINVDCx6p67 CKINVDCx8 CKINVDCx9p33 CKINVDCx10 CKINVDCx12 CKINVDCx16 CKINVDCx20} R]
set cell_list(hold_cells)     [with_tags {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2} R]
set cell_list(tie_cells)      [with_tags {TIEHIx1 TIELOx1} R]
set cell_list(tap_cells)      [with_tags {TAPCELL} R]
set cell_list(fill_cells)     [with_tags {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} R]

# tap and fill cells have no Liberty view
foreach name {repair_buffers cts_buffers cts_inverters hold_cells tie_cells} {
  foreach cell $cell_list($name) {
    if {![info exists lib_cells($cell)]} {
      error "$name: $cell is not in the kit's Liberty"
    }
  }
}

foreach name [lsort [array names cell_list]] {
  write_text $output_dir/cells/$name.txt "[join $cell_list($name) \n]\n"
}

# =============================================================================
# Routing tracks
# =============================================================================

set tracks {}
foreach line [split [read_text $platform/openRoad/make_tracks.tcl] \n] {
  if {[regexp {^\s*make_tracks\s+(M[1-9])\s} $line]} {
    lappend tracks [string trim $line]
  }
}
if {[llength $tracks] == 0} {
  error "no make_tracks lines in $platform/openRoad/make_tracks.tcl"
}
write_text $output_dir/tracks.tcl "[join $tracks \n]\n"

# =============================================================================
# Layer RC table
# =============================================================================
# The platform gives M8 and M9 no values. Their resistance is taken from the
# extraction rules (ohm/um), and their capacitance from M7, the nearest layer
# with a value.

set setrc [read_text $platform/setRC.tcl]
array set layer_r {}
array set layer_c {}
array set via_r {}
foreach {match layer resistance capacitance} [regexp -all -inline -line \
    {^set_layer_rc\s+-layer\s+(M[0-9])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $setrc] {
  set layer_r($layer) $resistance
  set layer_c($layer) $capacitance
}
foreach {match via resistance} [regexp -all -inline -line \
    {^set_layer_rc\s+-via\s+(V[0-9])\s+-resistance\s+(\S+)} $setrc] {
  set via_r($via) $resistance
}
set layer_r(M8) 8.4e-3
set layer_r(M9) 8.9e-3
set layer_c(M8) $layer_c(M7)
set layer_c(M9) $layer_c(M7)

set rc_lines {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend rc_lines [format "set_layer_rc -layer %-3s -resistance %-12s -capacitance %s" \
    $layer $layer_r($layer) $layer_c($layer)]
}
foreach via [lsort [array names via_r]] {
  lappend rc_lines [format "set_layer_rc -via   %-3s -resistance %s" $via $via_r($via)]
}
foreach kind {signal clock} {
  if {![regexp -line "^set_wire_rc\\s+-$kind\\s+(.*)$" $setrc -> values]} {
    error "no set_wire_rc -$kind in $platform/setRC.tcl"
  }
  lappend rc_lines "set_wire_rc -$kind $values"
}
write_text $output_dir/rc.tcl "[join $rc_lines \n]\n"

# =============================================================================
# Variables for the stage scripts
# =============================================================================

set macro_lefs {}
set macro_libs {}
foreach macro $macros {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
set cell_lefs {}
foreach vt_tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach path [concat $macro_lefs $macro_libs $cell_lefs $platform/rcx_patterns.rules] {
  if {![file exists $path]} {
    error "missing platform file $path"
  }
}

set lines {}
lappend lines [format "%-18s %s" "set tech_lef" [list $platform/lef/asap7_tech_1x_201209.lef]]
lappend lines [format "%-18s %s" "set cell_lefs" [list $cell_lefs]]
lappend lines [format "%-18s %s" "set macro_lefs" [list $macro_lefs]]
lappend lines [format "%-18s %s" "set macro_libs" [list $macro_libs]]
lappend lines [format "%-18s %s" "set macro_cells" [list $macros]]
foreach corner {SS FF TT} {
  lappend lines [format "%-18s %s" "set lib_files($corner)" [list $lib_files($corner)]]
}
foreach name [lsort [array names cell_list]] {
  lappend lines [format "%-18s %s" "set cells($name)" [list $cell_list($name)]]
}
lappend lines [format "%-18s %s" "set tracks_tcl" [list $output_dir/tracks.tcl]]
lappend lines [format "%-18s %s" "set rc_tcl" [list $output_dir/rc.tcl]]
lappend lines [format "%-18s %s" "set site" asap7sc7p5t]
lappend lines [format "%-18s %s" "set klayout_tech" [list $platform/KLayout/asap7.lyt]]
lappend lines [format "%-18s %s" "set rcx_rules" [list $platform/rcx_patterns.rules]]
set cell_gds {}
foreach vt_tag $vt_tags {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt_tag}_220121a.gds
}
lappend lines [format "%-18s %s" "set cell_gds" [list $cell_gds]]
write_text $output_dir/tech.tcl "[join $lines \n]\n"
