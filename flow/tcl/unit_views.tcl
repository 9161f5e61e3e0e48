read_db $::env(VCQ_VIEWS_DB)

set block [ord::get_db_block]
if {[$block getName] ne "vcq_unit"} {
  error "views: the database holds [$block getName], not vcq_unit"
}

# One corner a session: with several corners loaded, the partition's fast view took the slow clock-to-output
set corner $::env(VCQ_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt $::env(VCQ_VT) {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${issue}.lib*]
  }
}
foreach lib $::env(VCQ_MACRO_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VCQ_PART_VIEWS)/vcq_part_$corner.lib

# A partition without its view is a black box, and the model would silently lose every path through it.
# The library name is checked too, so that a view copied in from another corner is not taken.
set parts [get_cells -filter "ref_name == vcq_part" *]
if {[llength $parts] != 8} {
  error "views: [llength $parts] vcq_part instances in the top, not 8"
}
foreach part $parts {
  set cell [get_property $part liberty_cell]
  if {$cell eq "" || [get_name [get_property $cell library]] ne "vcq_part_$corner"} {
    error "views: [get_full_name $part] is not bound to the partition's $corner view"
  }
}

set ::clock_tree_built 1
read_sdc $::env(VCQ_SDC)

# The cluster applies its own derates to the model's arcs, so they are left out here. The flow's constraints
# put no driving cell on the clock ports, which write_timing_model would count into every arc.
unset_timing_derate

read_spef $::env(VCQ_VIEWS_SPEF)

# written under a temporary name, so that a session that stops leaves no model behind
set model $::env(VCQ_MODEL)
write_timing_model -library_name vcq_unit_$corner -cell_name vcq_unit $model.new
file rename -force $model.new $model
