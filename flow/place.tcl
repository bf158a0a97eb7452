source flow/settings.tcl
load_stage 2_6_scan_swap

# UNIT REGIONS
# The unit's cells stay inside an inclusive region, and other cells may share its room.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name patterns box} $unit_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} { error "region $name holds no cells" }
    puts "region $name holds $members cells"
}

# GLOBAL PLACEMENT
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_placement -timing_driven -density $place_density -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place
