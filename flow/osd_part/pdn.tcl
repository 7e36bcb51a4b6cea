source flow/common.tcl

read_libraries
read_db $build/1_floorplan.odb
read_constraints $::env(SDC)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, a mesh on M5 and M6; the partition's supply pins are its M6 straps. The M5 straps stand
# 2.7 um apart: at 5.4 um the rail ends beside the scratch column, where the register files' clock buffers and
# hold buffers gather, dropped 0.44% of the supply against the partition's 0.5% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The register files bring their supplies out as M4 bars across their whole width; M5 straps cross them and
# meet the M6 mesh above. Sign-off draws each register file's whole power (5.6 mW for a scratch bank, 7.1 mW
# for a cell bank, in the workload) from one point of its supply pins, so the straps are dense and wide: with
# 0.12 um straps 1.6 um apart that point dropped 0.95%.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_32x46} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 0.8 -offset 0.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
narrow_register_file_vias {fakeregfile_128x64 fakeregfile_32x46}

# Rails and macro straps that end on the die edge come out as pin shapes too; the supply pins keep only their
# M6 shapes.
foreach net {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net]
    set kept {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
}

save_stage 2_pdn
