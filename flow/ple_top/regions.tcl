# ple_top regions of the placement stage

# Each lane's beat and descriptor output stage, the registers and logic
# that drive only that lane's inputs, in a region right above its SRAMs.
# Left to the placer, the eight gearboxes sat at the die centre (run T4),
# and the beats into lanes 0 and 7 crossed about 400 um within the lane's
# budget of 250 ps. The wire moves ahead of the registers, where the
# shared beat and descriptor stages fan out to the lanes.
set stage_region_fill 0.50
set stage_region_gap 1.08
set stage_pins {sec_* desc_*}
set stage_depth 12

# Cells in the fan-in of a lane input, up to and including registers
proc input_cone {iterm} {
  set found {}
  set front [list [$iterm getNet]]
  for {set depth 0} {$depth < $::stage_depth && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TIE* [$master getName]] || [dict exists $found [$inst getName]]} continue
        dict set found [$inst getName] $inst
        if {[$master isSequential]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

proc place_regions {} {
  set block [ord::get_db_block]

  # North edge of the SRAM band
  set band_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
    }
  }
  if {!$band_top} {
    error "no SRAM placed"
  }

  # Cells that drive one lane's inputs only
  set owners {}
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ple_lane"} continue
    lappend lanes $inst
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set wanted 0
      foreach pattern $::stage_pins {
        if {[string match $pattern $pin]} {
          set wanted 1
        }
      }
      if {!$wanted || ![$iterm isInputSignal]} continue
      foreach cell [input_cone $iterm] {
        dict lappend owners [$cell getName] [$inst getName]
      }
    }
  }

  set row_height [ord::microns_to_dbu 0.27]
  set core_bottom [[$block getCoreArea] yMin]
  foreach lane $lanes {
    set cells {}
    set area 0.0
    dict for {name users} $owners {
      if {[lsort -unique $users] ne [list [$lane getName]]} continue
      set inst [$block findInst $name]
      lappend cells $inst
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    if {![llength $cells]} {
      error "no cell drives [$lane getName] alone"
    }
    set box [$lane getBBox]
    set rows [expr {int(ceil($area / $::stage_region_fill / [ord::dbu_to_microns [$box getDX]] / 0.27))}]
    set rise [expr {$band_top + [ord::microns_to_dbu $::stage_region_gap] - $core_bottom}]
    set y0 [expr {$core_bottom + int(ceil(double($rise) / $row_height)) * $row_height}]
    set y1 [expr {$y0 + $rows * $row_height}]
    set name "[$lane getName]_stage"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
      $group addInst $inst
    }
    puts [format "%s: %d cells, %.1f um2, in a region of %.1f x %.1f um" $name [llength $cells] $area \
      [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
  }
}
