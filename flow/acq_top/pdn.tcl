# acq_top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# met5 runs east and west over the banks and SRAMs, out to the die edges
# where the supply is fed.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# Their vccd1 and vssd1 rings carry met4 stripes along the east and west
# edges, which the met5 straps cross.
define_pdn_grid -name sram -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Banks
# Each bank brings its own met4 straps to its abstract as supply pins.
define_pdn_grid -name bank -macro -cells acq_bank -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid bank -layers {met4 met5}

pdngen

# Feed points
# Each met5 strap gets a supply pin where it meets the die edge, so that the
# grid is fed at its ends rather than over its whole length. Straps in the
# west leg above the notch stop at the core edge beside the notch and are
# fed from the west edge alone.
proc add_feed_pins {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set die [$block getDieArea]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set met5 [[ord::get_db_tech] findLayer met5]
  set fed {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} {
        continue
      }
      set width [expr {[$box yMax] - [$box yMin]}]
      foreach x [list [$box xMin] [$box xMax]] {
        if {($x != [$die xMin] && $x != [$die xMax]) || [dict exists $fed $x,[$box yMin]]} {
          continue
        }
        dict set fed $x,[$box yMin] 1
        set pin [odb::dbBPin_create $bterm]
        if {$x == [$die xMin]} {
          odb::dbBox_create $pin $met5 $x [$box yMin] [expr {$x + $width}] [$box yMax]
        } else {
          odb::dbBox_create $pin $met5 [expr {$x - $width}] [$box yMin] $x [$box yMax]
        }
        $pin setPlacementStatus FIRM
      }
    }
  }
}

add_feed_pins VDD
add_feed_pins VSS

# The same points as sign-off's power sources (layer, x and y in um)
set sources [open $build/reports/power_sources.toml w]
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach pin [[[ord::get_db_block] findBTerm $net_name] getBPins] {
    # The port's first pin holds every strap end as one shape list, and the
    # middle of its bounding box lies on no wire (sign-off's IR check
    # stopped on it for VSS, run 030); the feed pins have one box each.
    if {[llength [$pin getBoxes]] != 1} {
      continue
    }
    set box [$pin getBBox]
    lappend points [format {["met5", %.3f, %.3f]} \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources
