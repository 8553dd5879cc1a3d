# eru_slice power grid: rails, M5 and M6 straps, pins on M6

source flow/eru_slice/setup.tcl

read_stage 1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The straps stay inside the core, so the corridor above it gets no supply metal, and
# the M6 straps become the slice's supply pins for the top. The register files draw
# most of the current, and at a 5.4 um pitch of both M5 and M6 the vias between them
# beside the banks took most of the static drop (1.9% on VSS). M5 at 2.7 um doubles
# those vias.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files
# Their supply pins are M4 bars across the whole macro, which the M5 straps cross.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_master -halo 2.0
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
clear_supply_pads M2
clear_supply_pads M3
check_power_grid -net VDD
check_power_grid -net VSS

# Register-file pin access
# The macro's M4 pins end 24 nm short of its own M4 supply bars. A via dropped onto a
# pin has an M4 pad wider than the pin, which reaches into that gap and breaks the
# spacing to the bar. An M5 obstruction over each pin strip keeps vias off the pins, so
# the router enters them along their M4 tracks from outside. It is made after pdngen,
# which would otherwise cut the M5 straps at it, and supply nets may cross it.
set block [ord::get_db_block]
set strip [dbu $macro_pin_strip]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        set left [expr {[$box xMax] - $strip}]
    } else {
        set left [$box xMin]
    }
    set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        $left [$box yMin] [expr {$left + $strip}] [$box yMax]]
    $obstruction setExceptPGNetsObstruction
}

save_stage 2_pdn
