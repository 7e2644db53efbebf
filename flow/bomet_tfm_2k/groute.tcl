source flow/bomet_tfm/groute.tcl

# SPARE POCKETS
# The pockets kept free in the image SRAM channels are given back to the
# spare plan.
set block [ord::get_db_block]
set pockets 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    set sram [$inst getBBox]
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [$inst getOrient] eq "MX"
        && [$box xMin] > [$sram xMin] && [$box xMax] < [$sram xMax]
        && [$box yMin] > [$sram yMax] && [$box yMax] < [$sram yMax] + round(100.0 * [$block getDbUnitsPerMicron])} {
      odb::dbBlockage_destroy $blockage
      incr pockets
      break
    }
  }
}
puts "groute: $pockets spare pockets given back"

# SPARES
# Laid in once the diodes beside the partitions' pins stand, since the spares
# must reach them too. The groups' tie nets join the global routes.
global_route -start_incremental
source flow/spare/lay_in.tcl
global_route -end_incremental
save_stage 5_1_groute
