# Slice power grid: M1 and M2 rails, M5 and M6 straps, macros joined from M5
source flow/slice/load.tcl
read_db $build/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# The stock ASAP7 widths and pitches. The M5 pairs are offset so that the centre of the
# south edge, where clk enters on M5, falls midway between two pairs. Every M6 strap is
# a block pin, for the top to join from M7.
set pitch 5.4
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set clock_box [[lindex [[$block findBTerm $floorplan(clock_port)] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set m5_offset [expr {fmod($clock_x - $core_left + $pitch / 2 - 0.156, $pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
#
# The banks and bitmaps have their supply on M4 across their width. Over the banks the
# core's M5 straps serve. The grid ends on M6, so no via of this block stands above V5,
# whose stock arrays meet the deck. The top joins the M6 pins from M7 and needs the
# closer cut pitch there.
define_pdn_grid -name banks -macro -cells $floorplan(bank_master) \
  -halo [list $floorplan(halo_x) $floorplan(halo_y) $floorplan(halo_x) $floorplan(halo_y)] \
  -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

# A bitmap macro is 8.4 um wide and draws 1.5 mW, so the 5.4 um core pitch left one of
# them a single VSS strap and 1.4% of drop. Its own M5 pairs at 1.08 um, joined down to
# its pins and up to the core's M6 straps, replace the core straps over it. The grid
# stops at the top edge, where the bank above keeps the core straps.
define_pdn_grid -name bitmaps -macro -cells $floorplan(bitmap_master) \
  -halo [list $floorplan(halo_x) $floorplan(halo_y) $floorplan(halo_x) 0] \
  -voltage_domains CORE
add_pdn_stripe -grid bitmaps -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn(bitmap_pitch) \
  -offset $pdn(bitmap_offset)
add_pdn_connect -grid bitmaps -layers {M4 M5}
add_pdn_connect -grid bitmaps -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_pdn.odb
