foreach vt $::env(VCQ_VT) {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${issue}.lib*]
  }
}
foreach lib $::env(VCQ_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VCQ_NETLIST)
link_design $::env(VCQ_DESIGN)
read_spef $::env(VCQ_SPEF)

# The port delays count from the mean clock arrival of this layout at SS, which the top's constraints add to each
# input delay and take from each output delay, and the partition's take from the register nearest that mean as
# the reference pin. The written SDC holds the result, so that it no longer needs the sign-off helpers.
set ::clock_tree_built 1
read_sdc $::env(VCQ_SDC)
write_sdc -no_timestamp $::env(VCQ_OUT)
