# every plain flop becomes its scan twin, with the scan enable on SE; scan inputs are wired
# when the chains are stitched after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [regsub $::env(SCAN_FLOP_FROM) [$master getName] $::env(SCAN_FLOP_TO)]
  if {$twin_name eq [$master getName]} {
    continue
  }
  set name [$inst getName]

  # synchronizers stay plain and off the chains
  if {[string match $::env(SCAN_EXCLUDE) [string map {\\ {}} $name]]} {
    incr kept
    continue
  }

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, $kept kept plain"
