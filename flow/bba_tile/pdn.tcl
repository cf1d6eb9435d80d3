# ============================================================================
# pdn.tcl  Top level mesh, unit drops and the PLL supply
# ============================================================================

add_global_connection -net VDD     -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS     -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern .* -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# One M9 strap of each rail every 10 um, under a bump array of 20 um for
# each rail. M8 straps of each rail come every 10 um. The VDD straps run
# along the south edges of the units, and the VSS straps 4.2 um above them
# along the north edges, so each unit strap has a via stack at one end
# for each supply. The rails of the top's own rows reach the M8 straps over
# M5 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.6 -pitch 10.0 -offset 0.0 \
  -nets {VDD VSS} -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 10.0 -offset 10.0 \
  -nets {VDD VSS} -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Stacks from M8 to M5 hold eight rows of cuts at 80 nm, because the rules
# want 45 nm between V6 cuts and no M6 pad taller than 640 nm
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# via stacks from the mesh down to each unit's M5 straps. The grid's halo is
# narrower than the rows' above and below the units, so that the core's M5
# straps still cross the outer rail of the rows next to them
define_pdn_grid -name units -macro -cells $unit_master -voltage_domains CORE \
  -orient $unit_orientations -halo [list $macro_halo $unit_grid_halo_y $macro_halo $unit_grid_halo_y]
add_pdn_connect -grid units -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8

# ----------------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------------

# The PLL has M9 straps of its own over its M8 supply bars: two of VDD_PLL,
# which take the two dedicated bumps and become the net's pins, and two of
# VSS on the tracks of the mesh's VSS straps
define_pdn_grid -name pll -macro -cells $pll_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
# The offset counts from the PLL's origin, which stands on the track grid,
# and is taken back by the origin's step from the core's corner
set pll_strap_offset [expr {4.0 - ($pll_x0 - $x0)}]
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset $pll_strap_offset \
  -nets {VDD_PLL VSS}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# The ground is shared, so each PLL VSS strap is carried on across the halo
# to the mesh strap on its track
set block [ord::get_db_block]
set ground_boxes {}
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend ground_boxes $box
    }
  }
}
set bridge [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach low $ground_boxes {
  foreach high $ground_boxes {
    if {[$high xMin] == [$low xMin] && [$high yMin] > [$low yMax] &&
        [$high yMin] - [$low yMax] < 10 * $dbu} {
      odb::dbSBox_create $bridge [$low getTechLayer] [$low xMin] [$low yMax] [$low xMax] [$high yMin] STRIPE
    }
  }
}

# VDD_PLL pins on its M9 straps
set pll_net  [$block findNet VDD_PLL]
set pll_term [odb::dbBTerm_create $pll_net VDD_PLL]
$pll_term setSigType POWER
$pll_term setIoType INOUT
foreach wire [$pll_net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    set pin [odb::dbBPin_create $pll_term]
    odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
}
