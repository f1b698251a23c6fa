# ============================================================================
# top_cts.tcl : core clock trunk and clock trees of the top
# ============================================================================

source flow/common.tcl
source flow/top_timing.tcl

# A trial run reads and writes a folder of its own
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir/reports
open_stage $build_dir/place.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set db        [ord::get_db]
set block     [ord::get_db_block]
set partition [$db findMaster tne_link]
set dbu       [$block getDbUnitsPerMicron]

proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ---------------------------------------------------------------- partition view
# The strip trees are balanced to the partitions' registers, which lie
# partition_clock_latency after the core_clk pin at SS. The partition's
# timing view gives its tree as a range, which must hold that figure, so a
# view written before the partition had a clock tree stops the stage.
proc view_latency {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set times {}
  foreach kind {min max} {
    set pattern [format {pin\("core_clk"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> time]} {
      error "$file gives no $kind clock tree path for core_clk"
    }
    lappend times $time
  }
  return $times
}

lassign [view_latency [lindex $block_libs(slow) 0]] view_min view_max
if {$partition_clock_latency < $view_min || $partition_clock_latency > $view_max} {
  error "the partition's view gives its clock tree $view_min to $view_max ps at SS,\
    which excludes partition_clock_latency ($partition_clock_latency ps): the view predates\
    the partition's clock tree, or the setting is out of date"
}

# ---------------------------------------------------------------- PHY clocks
# Every receive and transmit clock runs from its port straight to the one
# partition pin that it feeds, and its tree lies inside the partition.
foreach port [$block getBTerms] {
  if {![string match phy*_clk [$port getName]]} {
    continue
  }
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne $partition} {
    error "[$port getName] must drive exactly one partition pin"
  }
}

# ---------------------------------------------------------------- trunk points
# The trunk is a binary H-tree along the strip. Its leaves sit over the
# partitions' core_clk pins, its branch points halfway between the leaves
# that they serve, and every leaf is the same wire length from the port.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} {
    regexp {([0-9]+)$} [$inst getName] -> link
    dict set partitions $link $inst
  }
}
set links [lsort -integer [dict keys $partitions]]
set link_count [llength $links]
if {$link_count < 2 || ($link_count & ($link_count - 1)) != 0} {
  error "an H-tree needs a power of two partitions, found $link_count"
}

set pin_x [dict create]
set pin_top 0
dict for {link inst} $partitions {
  set box [[$inst findITerm core_clk] getBBox]
  dict set pin_x $link [center_x $box]
  set pin_top [expr {max($pin_top, [$box yMax])}]
}

set first_x [dict get $pin_x [lindex $links 0]]
set last_x  [dict get $pin_x [lindex $links end]]
set pitch   [expr {($last_x - $first_x) / double($link_count - 1)}]
set middle  [expr {($first_x + $last_x) / 2}]
foreach link $links {
  set offset [expr {[dict get $pin_x $link] - $first_x - $link * $pitch}]
  if {abs($offset) > $trunk_tolerance * $dbu} {
    error "partition $link's core_clk pin is [expr {$offset / double($dbu)}] um off the row's pitch"
  }
}

set clock_port [$block findBTerm core_clk]
set port_x [center_x [$clock_port getBBox]]
if {abs($port_x - $middle) > $trunk_tolerance * $dbu} {
  error "core_clk is [expr {($port_x - $middle) / double($dbu)}] um off the row's centre line"
}

# The trunk takes the lowest row of the strip, right above the partition
# pins, and the strip taps the row above it. Rows of the end margins run
# the full height, so only rows over the pins count.
set row_pitch [expr {round($row_height * $dbu)}]
set trunk_y ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {$y >= $pin_top && [$box xMin] < $first_x && [$box xMax] > $first_x && ($trunk_y eq "" || $y < $trunk_y)} {
    set trunk_y $y
  }
}
set tap_y [expr {$trunk_y + $row_pitch}]

# Row spans of the trunk row, for the root pair around the credit SRAM
set spans {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $trunk_y} {
    set box [$row getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}

proc on_row {x width} {
  global spans
  foreach span $spans {
    if {$x - $width >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- trunk cells
set trunk_master [$db findMaster $trunk_buffer]
set trunk_width  [$trunk_master getWidth]
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
set trunk_cells  {}
set trunk_nets   {}

proc add_buffer {name x y input} {
  global block trunk_master trunk_width site_width trunk_cells trunk_nets
  set inst [odb::dbInst_create $block $trunk_master $name]
  set origin [expr {$site_width * round(($x - $trunk_width / 2.0) / $site_width)}]
  $inst setLocation $origin $y
  $inst setPlacementStatus PLACED
  # A net named as its driver would clash with the driver's pins in SPEF
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend trunk_cells $inst
  lappend trunk_nets $output
  return $output
}

# A span longer than trunk_span gets evenly spaced repeaters. Spans are
# mirrored about the centre line, so both sides get the same count.
proc add_span {name net from_x to_x} {
  global trunk_span trunk_y dbu
  set count [expr {int(ceil(abs($to_x - $from_x) / ($trunk_span * $dbu))) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / ($count + 1)}]
    set net [add_buffer ${name}_repeat$index $x $trunk_y $net]
  }
  return $net
}

# Each branch point drives two halves. A leaf drives its partition's pin
# and, from a second buffer, the tree of the strip above that partition.
proc add_branch {group net from_x} {
  global pin_x trunk_y tap_y link_net strip_net
  set xs [lmap link $group {dict get $pin_x $link}]
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set name clk_trunk_[lindex $group 0]_[lindex $group end]
  set net [add_span $name $net $from_x $x]
  if {[llength $group] == 1} {
    set link [lindex $group 0]
    dict set link_net  $link [add_buffer clk_trunk_link$link  $x $trunk_y $net]
    dict set strip_net $link [add_buffer clk_trunk_strip$link $x $tap_y   $net]
    return
  }
  set net  [add_buffer $name $x $trunk_y $net]
  set half [expr {[llength $group] / 2}]
  add_branch [lrange $group 0 [expr {$half - 1}]] $net $x
  add_branch [lrange $group $half end] $net $x
}

# The credit SRAM sits on the centre line, so the root is a pair of
# buffers just clear of it, one for each half of the row.
set root_offset [expr {$trunk_width}]
while {!([on_row [expr {$middle - $root_offset}] $trunk_width] && [on_row [expr {$middle + $root_offset}] $trunk_width])} {
  incr root_offset $site_width
  if {$root_offset > $pitch / 2} {
    error "no room on the trunk row for the root buffers"
  }
}

set port_net  [$clock_port getNet]
set sinks     [$port_net getITerms]
set link_net  [dict create]
set strip_net [dict create]
lappend trunk_nets $port_net

set half [expr {$link_count / 2}]
set west_root [add_buffer clk_trunk_root_west [expr {$middle - $root_offset}] $trunk_y $port_net]
set east_root [add_buffer clk_trunk_root_east [expr {$middle + $root_offset}] $trunk_y $port_net]
add_branch [lrange $links 0 [expr {$half - 1}]] $west_root [expr {$middle - $root_offset}]
add_branch [lrange $links $half end] $east_root [expr {$middle + $root_offset}]

# ---------------------------------------------------------------- clock gates
# A clock gate whose registers reach along more than gate_reach of the
# strip gets a copy for each further stretch of that length that holds
# some of them. Run 27 split gates only by partition pitch, and the leaf
# nets of one write-data word ran 90 um along the crowded hub, where the
# router took them round over the partitions (355 ps of clock slew at
# TT). Every gate then moves to the middle of its registers.
proc nearest_link {x} {
  global links pin_x
  set nearest ""
  foreach link $links {
    set distance [expr {abs($x - [dict get $pin_x $link])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $link
      set nearest_distance $distance
    }
  }
  return $nearest
}

proc move_to_loads {gate} {
  global site_width row_pitch trunk_y
  set xs {}
  set ys {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set box [[$load getInst] getBBox]
      lappend xs [center_x $box]
      lappend ys [$box yMin]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $gate setLocation [expr {$site_width * round($x / double($site_width))}] \
    [expr {$trunk_y + $row_pitch * round(($y - $trunk_y) / double($row_pitch))}]
}

set reach [expr {round($gate_reach * $dbu)}]
set gate_copies 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {[$gate findITerm GCLK] eq "NULL"} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set xs {}
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} {
      lappend xs [center_x [[$load getInst] getBBox]]
    }
  }
  set west [tcl::mathfunc::min {*}$xs]
  if {[tcl::mathfunc::max {*}$xs] - $west > $reach} {
    set groups [dict create]
    foreach load [$gated_net getITerms] {
      if {[$load isInputSignal]} {
        dict lappend groups [expr {([center_x [[$load getInst] getBBox]] - $west) / $reach}] $load
      }
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap {part loads} $groups {list $part [llength $loads]}]]
    foreach entry [lrange $ranked 1 end] {
      set part [lindex $entry 0]
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_part$part"]
      $copy_net setSigType CLOCK
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect $port_net
      [$copy findITerm GCLK] connect $copy_net
      foreach load [dict get $groups $part] {
        $load disconnect
        $load connect $copy_net
      }
      $copy setPlacementStatus PLACED
      move_to_loads $copy
      lappend sinks [$copy findITerm CLK]
      incr gate_copies
    }
  }
  move_to_loads $gate
}

# ---------------------------------------------------------------- sinks
# The hub straddles the centre line, where the trunk splits into its west
# and east halves right at the port, so its registers on either side had
# no clock path in common. Run 42 missed setup by 201.4 ps at SS from
# u_ibc.job_kind_q at 608 um (strip 4's tree, 630 ps) to a select at
# 429 um (strip 3's tree, 496 ps). The two middle segments therefore share
# one tree, from the west one's tap.
proc strip_of {x} {
  global links
  set link [nearest_link $x]
  set half [expr {[llength $links] / 2}]
  if {$link == [lindex $links $half]} {
    set link [lindex $links [expr {$half - 1}]]
  }
  return $link
}

# ---------------------------------------------------------------- port branch
# The fabric ports are budgeted against the mean clock arrival, and their
# registers must lie within 30 ps of it. On the strip trees run 43's came
# 63.3 ps late at SS at most (156 of 2,060 over). They therefore take one
# branch of their own, from a tap on the trunk leaf nearest them, which the
# balance below holds to the partitions' mean like a strip. A register on
# a fabric port path is one that a fabric input reaches at its D pin, or
# that reaches a fabric output, through logic alone; a clock gate goes on
# the branch with its registers when it clocks one of them.
proc fabric_port {name} {
  return [expr {[string match {s_axi_*} $name] || [string match {m_axi_*} $name] || [string match {dma_tx_space*} $name]}]
}

proc sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set inputs {}
  set outputs {}
  foreach port [$block getBTerms] {
    if {[fabric_port [$port getName]] && [$port getNet] ne "NULL"} {
      if {[$port getIoType] eq "INPUT"} {
        lappend inputs [$port getNet]
      } elseif {[$port getIoType] eq "OUTPUT"} {
        lappend outputs [$port getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $inputs] > 0} {
    set net [lindex $inputs end]
    set inputs [lrange $inputs 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        if {[[$iterm getMTerm] getName] eq "D" && ![[$inst getMaster] isBlock]} {
          dict set registers [$inst getName] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend inputs [$output getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $outputs] > 0} {
    set net [lindex $outputs end]
    set outputs [lrange $outputs 0 end-1]
    if {[dict exists $seen $net] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    dict set seen $net 1
    set inst [[$net getFirstOutput] getInst]
    if {[sequential $inst]} {
      if {![[$inst getMaster] isBlock]} {
        dict set registers [$inst getName] 1
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend outputs [$input getNet]
      }
    }
  }
  return $registers
}

set port_registers [port_registers]
if {[dict size $port_registers] == 0} {
  error "no register lies on a fabric port path"
}
set port_sinks [dict create]
set port_xs {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[dict exists $port_registers $name]} {
    dict set port_sinks $name 1
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [dict exists $port_registers [[$load getInst] getName]]} {
        dict set port_sinks $name 1
        break
      }
    }
  }
  if {[dict exists $port_sinks $name]} {
    lappend port_xs [center_x [$inst getBBox]]
  }
}
set port_xs [lsort -integer $port_xs]
set port_link [nearest_link [lindex $port_xs [expr {[llength $port_xs] / 2}]]]
set port_leaf [[[$block findInst clk_trunk_link$port_link] findITerm A] getNet]
dict set strip_net _port [add_buffer clk_trunk_strip_port [dict get $pin_x $port_link] $tap_y $port_leaf]
puts [format "port branch: %d registers on fabric port paths, %d sinks, tap on link %d's leaf" \
  [dict size $port_registers] [dict size $port_sinks] $port_link]

# Each partition pin moves to its leaf, every sink of the port branch to
# its tap, and every other register and clock gate to the strip tap of the
# nearest leaf. The SRAM clock pins wait until the trees are built, as in
# the partition's own stage.
set sram_clocks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  $iterm disconnect
  if {$master eq $partition} {
    regexp {([0-9]+)$} [$inst getName] -> link
    $iterm connect [dict get $link_net $link]
    continue
  }
  if {[dict exists $port_sinks [$inst getName]]} {
    $iterm connect [dict get $strip_net _port]
    continue
  }
  if {[$master getName] in $sram_masters} {
    lappend sram_clocks $inst
    continue
  }
  $iterm connect [dict get $strip_net [strip_of [center_x [$inst getBBox]]]]
}

# A strip segment with no clock sink in reach keeps no tap
foreach link $links {
  set net [dict get $strip_net $link]
  if {[llength [$net getITerms]] > 1} {
    continue
  }
  set inst [[$net getFirstOutput] getInst]
  set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
  set trunk_nets  [lsearch -all -inline -not -exact $trunk_nets $net]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict unset strip_net $link
}
set strip_links [dict keys $strip_net]

# ---------------------------------------------------------------- reset spine
# core_rst_n reaches each partition's reset pin through a chain of buffers
# on the row above the pins, one buffer over each pin, from the port's
# input buffer outwards to both ends of the strip. The placement's repair
# had buffered the net by slew alone: on run 43 one buffer at 284 um drove
# link 0's pin at 91 um, link 1's and the synchronizer, and that routed
# wire of 193 um took 153 ps with 458 ps of slew, so the pin read 522.7 ps
# at SS and the synchronizer inside the partition 608.6 ps in flat timing,
# over the specification's 600 ps. The top's own synchronizer stays on the
# net that it had.
proc reset_root {port} {
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set output [$inst findITerm Y]
    if {[$inst findITerm A] ne "NULL" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return $net
}

# Buffers left without a load by the move are taken out, up the chain
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL" || [$inst getMaster] eq [[ord::get_db] findMaster tne_link]} {
      return
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

set reset_spine_buffer BUFx12f_ASAP7_75t_L
set reset_port [$block findBTerm core_rst_n]
set reset_root [reset_root $reset_port]
set reset_master [$db findMaster $reset_spine_buffer]
set reset_y [expr {$trunk_y + 2 * $row_pitch}]
set reset_pin_x [dict create]
set left_nets {}
foreach link $links {
  set iterm [[dict get $partitions $link] findITerm core_rst_n]
  dict set reset_pin_x $link [center_x [$iterm getBBox]]
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne $reset_root && $net ni $left_nets} {
    lappend left_nets $net
  }
}
foreach net $left_nets {
  remove_unloaded $net
}

proc add_reset_buffer {link input} {
  global block reset_master reset_pin_x reset_y site_width partitions
  set inst [odb::dbInst_create $block $reset_master rst_spine_link$link]
  set width [$reset_master getWidth]
  set x [dict get $reset_pin_x $link]
  $inst setLocation [expr {$site_width * round(($x - $width / 2.0) / $site_width)}] $reset_y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block rst_spine_link${link}_rst]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  [[dict get $partitions $link] findITerm core_rst_n] connect $output
  return $output
}

# The chain starts at the link nearest the root on each side of it
if {$reset_root eq [$reset_port getNet]} {
  set root_x [center_x [$reset_port getBBox]]
} else {
  set root_x [center_x [[[$reset_root getFirstOutput] getInst] getBBox]]
}
set west_links [lsort -integer -decreasing [lmap link $links {expr {[dict get $reset_pin_x $link] <= $root_x ? $link : [continue]}}]]
set east_links [lsort -integer [lmap link $links {expr {[dict get $reset_pin_x $link] > $root_x ? $link : [continue]}}]]
set reset_spine 0
foreach side [list $west_links $east_links] {
  set net $reset_root
  foreach link $side {
    set net [add_reset_buffer $link $net]
    incr reset_spine
  }
}
if {$reset_spine != $link_count} {
  error "the reset spine reaches $reset_spine of $link_count partitions"
}

# ---------------------------------------------------------------- trunk rule
# The trunk nets are routed at double spacing above M4 and at the layers'
# own width: the width tables of M5 to M7 allow no width between the
# minimum and five times it, and the kit's width rule W.3 forbids an even
# multiple of the minimum. Left to the router's choice without a rule, the
# trunk went to M4 and M5 and the routed tree came out 100 ps over its
# estimate (run 27). The global router takes every clock net that drives
# no register to the clock layers, so the trunk runs along the strip on M6
# and drops to the partition pins on M5 or M7. Its cells are legalized
# once and then held where they are.
create_ndr -name clock_trunk \
  -spacing {M1 *1 M2 *1 M3 *1 M4 *1 M5 *2 M6 *2 M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- strip trees
# The tree builder starts from clocks of its own on the strip taps and on
# the APB port, so that it leaves the trunk as it is and still balances
# the registers behind each clock gate against the free ones. The
# constraints are read again once the trees stand.
set core_period [get_property [get_clocks core_clk] period]
set apb_period  [get_property [get_clocks apb_clk] period]
delete_clock -all
dict for {link net} $strip_net {
  create_clock -name core_clk_strip$link -period $core_period [get_pins clk_trunk_strip$link/Y]
}
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  {*}$clock_tree_options \
  -repair_clock_nets

delete_clock -all
read_constraints

# ---------------------------------------------------------------- SRAM clocks
# Each SRAM clock pin joins the strip tree near the nearest free flip-flop
# on the core clock, sram_clock_levels buffers above that flip-flop's leaf
# and never above its strip tap, so that the SRAM samples a little ahead
# of the flip-flops that feed it, as in the partition.
proc strip_root {net} {
  global strip_net
  while {$net ni [dict values $strip_net]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

foreach inst $sram_clocks {
  set pin_box [[$inst findITerm clk] getBBox]
  set best ""
  set best_distance 0
  foreach iterm [$block getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flop [$iterm getInst]
    if {[$flop findITerm SI] eq "NULL" || [strip_root [$iterm getNet]] eq ""} {
      continue
    }
    set box [$flop getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free flip-flop on a strip tree to clock [$inst getName] from"
  }
  set net [$best getNet]
  for {set level 0} {$level < $sram_clock_levels && $net ni [dict values $strip_net]} {incr level} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  [$inst findITerm clk] connect $net
}

# ---------------------------------------------------------------- arrivals
# Late rising arrival of core_clk at a pin in one corner, in ps
proc late_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    lassign [$path tag] index scene edge clock
    if {$clock eq "core_clk" && $scene eq $corner} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "core_clk does not reach [get_full_name $pin] in corner $corner"
  }
  return $latest
}

# The strip tap above a clock net, or nothing for the trunk
set tap_of [dict create]
proc strip_tap {net} {
  global tap_of strip_net
  set name [$net getName]
  if {![dict exists $tap_of $name]} {
    set tap ""
    dict for {link tap_net} $strip_net {
      if {$tap_net eq $net} {
        set tap $link
      }
    }
    set driver [$net getFirstOutput]
    if {$tap eq "" && $driver ne "NULL" && ![string match clk_trunk_* [[$driver getInst] getName]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set tap [strip_tap [$iterm getNet]]
        }
      }
      if {[[$driver getInst] findITerm A] ne "NULL"} {
        set tap [strip_tap [[[$driver getInst] findITerm A] getNet]]
      }
    }
    dict set tap_of $name $tap
  }
  return [dict get $tap_of $name]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc strip_arrivals {link corner} {
  global strip_pins
  worst_slack -max
  return [lmap pin [dict get $strip_pins $link] {late_arrival $pin $corner}]
}

proc pin_arrivals {corner} {
  global partitions
  worst_slack -max
  return [lmap inst [dict values $partitions] {late_arrival [get_pins [$inst getName]/core_clk] $corner}]
}

# ---------------------------------------------------------------- far sinks
# The tree builder's clusters can take a sink far from the rest: on the
# port branch one register at 732 um hung on a leaf buffer at 614 um
# (118 um) and came 53 ps after the branch's mean, and eight more stood
# over 40 um from their leaf. A register over far_sink from its leaf
# buffer moves to the nearest leaf buffer of the same tree behind the same
# clock gate, where that one is at most half as far. Clock gates stay
# where the builder hung them, since it allows for their own insertion
# there: two gate copies moved so came 80 ps after the branch's mean.
set far_sink 40.0
proc center_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock gate above a clock net, or nothing
proc gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    if {[$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set tap [strip_tap $net]
  if {$tap ne ""} {
    set box [$inst getBBox]
    dict lappend leaves [list $tap [gate_above $net]] [list $inst [center_x $box] [center_y $box]]
  }
}
set moves {}
dict for {tap group} $leaves {
  foreach leaf $group {
    lassign $leaf inst x y
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] findITerm GCLK] ne "NULL"} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set sx [center_x $box]
      set sy [center_y $box]
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance <= $far_sink * $dbu} {
        continue
      }
      set best ""
      foreach other $group {
        lassign $other other_inst ox oy
        set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
        if {$best eq "" || $d < $best_distance} {
          set best $other_inst
          set best_distance $d
        }
      }
      if {$best_distance <= $distance / 2} {
        lappend moves [list $iterm [[$best findITerm Y] getNet]]
      }
    }
  }
}
foreach move $moves {
  lassign $move iterm net
  $iterm disconnect
  $iterm connect $net
}
puts "far sinks: [llength $moves] moved to a nearer leaf"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set strip_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set link [strip_tap [$iterm getNet]]
  if {$link ne ""} {
    dict lappend strip_pins $link $pin
  }
}
foreach link $strip_links {
  if {![dict exists $strip_pins $link]} {
    error "the strip tap over partition $link reaches no register"
  }
}

# ---------------------------------------------------------------- balance
# The strip trees are held back by delay buffers in front of their taps
# until the mean arrival of their registers at SS matches the partitions'
# mean. Should a strip run later than that, every partition pin is held
# back alike.
proc hold_back {buffer name} {
  global clock_delay_buffer
  set box [[[ord::get_db_block] findInst $buffer] getBBox]
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $buffer/A] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]]] \
    -buffer_name $name -net_name ${name}_clk
}

set link_delays 0
while {[tcl::mathfunc::max {*}[lmap link $strip_links {mean [strip_arrivals $link slow]}]] \
    > [tcl::mathfunc::max {*}[pin_arrivals slow]] + $partition_clock_latency + $balance_tolerance} {
  incr link_delays
  if {$link_delays > $balance_limit} {
    error "the strips run late even after $balance_limit delay buffers before every partition"
  }
  foreach link $links {
    hold_back clk_trunk_link$link clk_trunk_link${link}_delay$link_delays
  }
  estimate_parasitics -placement
}

# The delay buffer next to a tap is found through the tap's input, since
# insert_buffer may add a number to the name that it is given.
proc take_out {tap} {
  global clock_delay_buffer
  set block  [ord::get_db_block]
  set input  [[[$block findInst $tap] findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_delay_buffer} {
    error "no delay buffer drives $tap"
  }
  set inst  [$driver getInst]
  set above [[$inst findITerm A] getNet]
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $above
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $input
}

# The first round adds one buffer to every early strip and so measures
# what one buffer is worth there. Later rounds add or take out what
# remains at once, since every round costs a full timing update, and
# measure the worth again over all the buffers in place, since the first
# buffer in front of a loaded tap is worth more than the next. A strip
# within 0.6 of a buffer of the target is left as it is, since at half a
# buffer a strip 12 ps early and 12 ps late after one more took it in and
# out in turn (run 28).
set target [expr {[tcl::mathfunc::max {*}[pin_arrivals slow]] + $partition_clock_latency}]
set strip_delays [dict create]
set step [dict create]
foreach link $strip_links {
  dict set strip_delays $link 0
  dict set step $link 0.0
}
for {set round 1} {1} {incr round} {
  set change [dict create]
  foreach link $strip_links {
    set arrival [mean [strip_arrivals $link slow]]
    if {$round == 1} {
      set start_arrival($link) $arrival
    } elseif {[dict get $strip_delays $link] > 0} {
      dict set step $link [expr {($arrival - $start_arrival($link)) / [dict get $strip_delays $link]}]
    }
    set missing [expr {$target - $arrival}]
    set unit [dict get $step $link]
    puts [format "balance round %d strip %s: mean %.1f ps, target %.1f, %d delay buffers of %.1f ps" \
      $round $link $arrival $target [dict get $strip_delays $link] $unit]
    if {abs($missing) <= max($balance_tolerance, 0.6 * $unit)} {
      continue
    }
    if {$unit <= 0} {
      if {$missing > 0} {
        dict set change $link 1
      }
    } else {
      set count [expr {round($missing / $unit)}]
      dict set change $link [expr {max($count, -[dict get $strip_delays $link])}]
    }
  }
  dict for {link count} $change {
    if {$count == 0} {
      dict unset change $link
    }
  }
  if {[dict size $change] == 0} {
    break
  }
  if {$round > 6} {
    error "strips [dict keys $change] are still off the partitions' mean after six rounds"
  }
  dict for {link count} $change {
    for {set index 0} {$index < abs($count)} {incr index} {
      set number [dict get $strip_delays $link]
      if {$count < 0} {
        take_out clk_trunk_strip$link
        dict incr strip_delays $link -1
        continue
      }
      incr number
      if {$number > $balance_limit} {
        error "strip $link needs more than $balance_limit delay buffers"
      }
      hold_back clk_trunk_strip$link clk_trunk_strip${link}_delay$number
      dict set strip_delays $link $number
    }
  }
  estimate_parasitics -placement
}

foreach net $trunk_nets {
  $net setDoNotTouch 1
}
detailed_placement

# ---------------------------------------------------------------- repair
# The constraints are read again on the built trees and their estimated
# wires, so that the port budgets count from the mean arrival at the
# registers (top_timing.tcl).
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
bound_partition_resets
estimate_parasitics -placement

# The copied clock gates lengthen their enable and scan enable nets. As in
# placement, scan_en leaves its case analysis while those are repaired.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# The far links' half-bus paths miss setup by far more than sizing and
# buffering can recover, so setup repair works on the worst path alone and
# the misses stay open. Hold is repaired in full.
repair_timing -setup -setup_margin $setup_margin -repair_tns 0

# Hold repair may use the kit's hold buffers, which the platform's bar on
# weak xp cells also covers. Under the 5% OCV the port inputs need about
# 50 ps each at FF, and run 42's tree took 5,662 BUFx2 for its hold misses,
# 1,613 of them under the AXI pins, where the detailed router left 1,049 of
# its 1,493 markers. An HB4xp67 gives 37.8 ps at FF to a BUFx2's 16.7, for
# 1.4 times the area. The bar stands again for every later repair.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
if {[llength [get_lib_cells $hold_cells]] == 0} {
  error "no hold buffer cell matches $hold_cells"
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
set report $build_dir/reports/cts_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -to [get_pins u_link*/core_rst_n] -group_path_count 8 -endpoint_path_count 1 -format end >> $report

# Arrivals are late rising edges, one corner at a time. The partition
# column adds the range of its timing view to the pin. That range runs
# from an early arrival, its SRAMs' included, to a late one, so it is wider
# than the spread of the partition's flip-flops.
set channel [open $build_dir/reports/cts_clock_arrival.txt w]
puts $channel [format "clock_gate_copies            %d" $gate_copies]
puts $channel [format "delays_before_partition_pins %d" $link_delays]
puts $channel [format "far_sinks_moved              %d" [llength $moves]]
foreach link $strip_links {
  puts $channel [format "delays_before_strip%-10s %d" $link [dict get $strip_delays $link]]
}
foreach corner {slow fast} {
  lassign [view_latency [lindex $block_libs($corner) 0]] view_min view_max
  set pins [pin_arrivals $corner]
  set top {}
  puts $channel "\n$corner"
  foreach link $links pin $pins {
    set times {}
    if {$link in $strip_links} {
      set times [strip_arrivals $link $corner]
    }
    lappend top {*}$times
    if {[llength $times] == 0} {
      puts $channel [format "  link%d  pin %6.1f  partition %6.1f .. %6.1f  strip     0" \
        $link $pin [expr {$pin + $view_min}] [expr {$pin + $view_max}]]
      continue
    }
    puts $channel [format "  link%d  pin %6.1f  partition %6.1f .. %6.1f  strip %5d  min %6.1f  mean %6.1f  max %6.1f" \
      $link $pin [expr {$pin + $view_min}] [expr {$pin + $view_max}] [llength $times] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }
  set times [strip_arrivals _port $corner]
  puts $channel [format "  port branch  %5d registers  min %6.1f  mean %6.1f  max %6.1f" [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  lappend top {*}$times
  puts $channel [format "  pins          %6.1f .. %6.1f" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
  foreach inst $sram_clocks {
    puts $channel [format "  %-13s %6.1f" [$inst getName] [late_arrival [get_pins [$inst getName]/clk] $corner]]
  }
  puts $channel [format "  top_registers %6.1f .. %6.1f  mean %6.1f" [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [mean $top]]
  if {$corner eq "slow"} {
    puts $channel [format "  partition_mean %6.1f" [expr {[tcl::mathfunc::max {*}$pins] + $partition_clock_latency}]]
  }
}
close $channel

# With both corners loaded, the timer takes the partitions' internal
# latency from the slow view in either corner, which is why the table
# above reads each corner's view itself.
foreach corner {slow fast} {
  report_clock_latency -clocks core_clk -include_internal_latency -scenes $corner -digits 1 >> $report
}

set slvt_percent [report_vt_mix $build_dir/reports/cts_cells.txt]
if {$slvt_percent > $slvt_limit_pct} {
  error "SLVT cells are [format %.1f $slvt_percent]% of all, above $slvt_limit_pct%"
}

save_stage cts
