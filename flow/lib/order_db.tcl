# Database in name order

set path $::env(NCS_DATABASE)
set def_path $::env(NCS_DEF)

# Read the database twice, as the source and as the copy to rebuild
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $path
set source [[$source_db getChip] getBlock]
set db [odb::dbDatabase_create]
odb::read_db $db $path

# Rebuild the block from its DEF
# The DEF lists cells and nets by name, and the same design writes the same
# DEF in every checkout. The technology and the libraries stay as they were.
# Pin placement constraints are not carried over, since only pin placement
# reads them.
odb::write_def [[$db getChip] getBlock] $def_path
odb::dbChip_destroy [$db getChip]
set chip [odb::read_def [$db getTech] $def_path]
set block [$chip getBlock]
utl::info FLW 860 "Database order: [llength [$block getInsts]] cells and [llength [$block getNets]] nets read back from $def_path."

# Restore the routing layers
$block setMinRoutingLayer [$source getMinRoutingLayer]
$block setMaxRoutingLayer [$source getMaxRoutingLayer]
$block setMinLayerForClock [$source getMinLayerForClock]
$block setMaxLayerForClock [$source getMaxLayerForClock]

# Restore the supply connection rules
foreach rule [$source getGlobalConnects] {
  set region [$rule getRegion]
  if {$region ne "NULL"} {
    set region [$block findRegion [$region getName]]
  }
  odb::dbGlobalConnect_create [$block findNet [[$rule getNet] getName]] $region \
    [$rule getInstPattern] [$rule getPinPattern]
}

# Restore the block's properties
# The block lists its newest property first, so they are created in reverse.
# Types are 0 string, 1 bool, 2 int and 3 double.
foreach property [lreverse [odb::dbProperty_getProperties $source]] {
  set name [$property getName]
  switch [$property getType] {
    0 { odb::dbStringProperty_create $block $name [odb::dbStringProperty_getValue [odb::dbStringProperty_find $source $name]] }
    1 { odb::dbBoolProperty_create $block $name [odb::dbBoolProperty_getValue [odb::dbBoolProperty_find $source $name]] }
    2 { odb::dbIntProperty_create $block $name [odb::dbIntProperty_getValue [odb::dbIntProperty_find $source $name]] }
    3 { odb::dbDoubleProperty_create $block $name [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $source $name]] }
  }
}

# Restore the module tree and each cell's module
foreach module [$source getModules] {
  if {[$block findModule [$module getName]] eq "NULL"} {
    odb::dbModule_create $block [$module getName]
  }
}
foreach module_inst [$source getModInsts] {
  odb::dbModInst_create [$block findModule [[$module_inst getParent] getName]] \
    [$block findModule [[$module_inst getMaster] getName]] [$module_inst getName]
}
set top [$block getTopModule]
foreach inst [$block getInsts] {
  set module [[$source findInst [$inst getName]] getModule]
  if {[$module getName] ne [$top getName]} {
    [$block findModule [$module getName]] addInst $inst
  }
}

# Restore what the DEF records differently
# DEF has no LOCKED status, so the tap cells come back FIRM, and the supply
# nets come back wild connected.
foreach inst [$block getInsts] {
  set status [[$source findInst [$inst getName]] getPlacementStatus]
  if {[$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
  }
}
foreach net [$block getNets] {
  if {[$net isWildConnected] && ![[$source findNet [$net getName]] isWildConnected]} {
    $net clearWildConnected
  }
}

# Copy the power grid's markers
foreach category [$source getMarkerCategories] {
  set markers [file rootname $def_path]_[$category getName].json
  odb::dbMarkerCategory_writeJSON $category $markers
  odb::dbMarkerCategory_fromJSON $chip $markers
  file delete $markers
}

# Compare every cell, net and pin with the source
set differences {}
proc differs {kind name} {
  lappend ::differences "$kind $name"
  if {[llength $::differences] <= 10} {
    utl::warn FLW 861 "Database order: $kind $name differs from the stage's database."
  }
}
proc terms {net} {
  set names {}
  foreach term [$net getITerms] {
    lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend names [$term getName]
  }
  return [lsort $names]
}
proc rule_name {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return ""
  }
  return [$rule getName]
}

foreach inst [$block getInsts] {
  set original [$source findInst [$inst getName]]
  if {$original eq "NULL"} {
    differs cell [$inst getName]
    continue
  }
  foreach method {getLocation getOrient getPlacementStatus getSourceType isDoNotTouch} {
    if {[$inst $method] ne [$original $method]} {
      differs cell [$inst getName]
    }
  }
  if {[[$inst getMaster] getName] ne [[$original getMaster] getName]
      || [[$inst getModule] getName] ne [[$original getModule] getName]} {
    differs cell [$inst getName]
  }
}
foreach net [$block getNets] {
  set original [$source findNet [$net getName]]
  if {$original eq "NULL"} {
    differs net [$net getName]
    continue
  }
  foreach method {getSigType getWireType isSpecial isDoNotTouch isWildConnected} {
    if {[$net $method] ne [$original $method]} {
      differs net [$net getName]
    }
  }
  if {[terms $net] ne [terms $original] || [rule_name $net] ne [rule_name $original]
      || [llength [$net getSWires]] != [llength [$original getSWires]]} {
    differs net [$net getName]
  }
}
foreach bterm [$block getBTerms] {
  set original [$source findBTerm [$bterm getName]]
  if {$original eq "NULL" || [$bterm getIoType] ne [$original getIoType]
      || [[$bterm getNet] getName] ne [[$original getNet] getName]} {
    differs pin [$bterm getName]
  }
}
foreach kind {Insts Nets BTerms ITerms Modules ModInsts GlobalConnects NonDefaultRules Obstructions Blockages Rows Regions} {
  if {[llength [$block get$kind]] != [llength [$source get$kind]]} {
    differs count $kind
  }
}
if {[llength [odb::dbProperty_getProperties $block]] != [llength [odb::dbProperty_getProperties $source]]} {
  differs count Properties
}
if {[llength $differences]} {
  utl::error FLW 862 "Database order: [llength $differences] objects differ from the stage's database."
}
utl::info FLW 863 "Database order: every cell, net and pin matches the stage's database."

# Write the database over the stage's own
odb::write_db $db $path
utl::info FLW 864 "Database order: $path written, sha1 [lindex [exec sha1sum $path] 0]."
