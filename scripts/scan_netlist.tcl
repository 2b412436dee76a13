# Netlist and chain lengths of a placed checkpoint for the scan flush
# openroad -no_init -exit scripts/scan_netlist.tcl, with SCAN_DATABASE and SCAN_OUT set
set database $::env(SCAN_DATABASE)
set out $::env(SCAN_OUT)
file mkdir $out

read_db $database
set block [ord::get_db_block]

# Scan inputs and ports that a net reaches, through the buffers and hold delay cells that repair put in
proc scan_loads {net} {
  set loads {}
  set ports {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD"} {
        lappend loads $iterm
      } elseif {[regexp {__((clk)?buf_\d+|dlygate\w+|dlymetal\w+|clkdlybuf\w+)$} $master]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  return [list $loads $ports]
}

# Clock port behind a net, through buffers, inverters and clock gates. Clock nets have thousands of
# loads, so each net is looked up once.
set net_sources [dict create]
proc net_source {net depth} {
  global net_sources
  if {[dict exists $net_sources $net]} {
    return [dict get $net_sources $net]
  }
  set source "?"
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal] || $depth > 32} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
        set source [net_source [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  dict set net_sources $net $source
  return $source
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "?"
  }
  return [net_source [$iterm getNet] 0]
}

# Walk each chain from scan_in to scan_out. A chain that breaks is still written with length 0,
# so that the flush fails on it by name.
set chain_file [open $out/chains.txt w]
set member_file [open $out/chain_members.txt w]
set chained [dict create]
puts $chain_file "# chain length clock"
set chain 0
set broken 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set members {}
  set ends {}
  set net [$scan_in getNet]
  while {$net ne "NULL"} {
    lassign [scan_loads $net] loads ends
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[lsearch -exact $members $inst] >= 0} break
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
  }
  set length [llength $members]
  if {"scan_out\[$chain\]" ni $ends} {
    puts "Scan chain $chain does not reach scan_out\[$chain\] after $length flops"
    set length 0
    incr broken
  }
  set clocks {}
  foreach inst $members {
    set clock [clock_port $inst]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  puts $chain_file "$chain $length [join $clocks ,]"
  set index 0
  foreach inst $members {
    puts $member_file "$chain $index [$inst getName]"
    dict set chained [$inst getName] 1
    incr index
  }
  puts "Scan chain $chain: [join $clocks ,], $length flops"
  incr chain
}
close $chain_file
close $member_file
if {$chain == 0} {
  error "$database has no scan_in ports"
}

# Flops on no chain. Only names that SCAN_EXCLUDE matches (glob patterns, the spare flops of release
# 1.3) may be off every chain; any other such flop fails.
set excluded_patterns [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set excluded 0
set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(s|se)?df\w+$} $master] || [dict exists $chained [$inst getName]]} continue
  set skip 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
  } else {
    lappend unchained [$inst getName]
  }
}
puts "Flops on no chain: [expr {$excluded + [llength $unchained]}], of which $excluded excluded by name ($excluded_patterns)"
if {[llength $unchained]} {
  error "[llength $unchained] flops are on no scan chain, such as [lrange $unchained 0 4]"
}

# Stitching moves each scan_out port off the net of its tie buffer, and that net keeps the port's
# name. write_verilog would then write the buffer onto the port as a second driver, so the stale
# nets are renamed in this session only.
set renamed 0
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "${name}_unused"
    incr renamed
  }
}
puts "Renamed $renamed nets left with a port's name"

# Tap cells carry no logic and have no simulation model.
set taps {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend taps [$cell getName]
    }
  }
}
write_verilog -remove_cells $taps $out/karisimbi_eq.v
puts "Netlist $out/karisimbi_eq.v, $chain chains, $broken broken"
