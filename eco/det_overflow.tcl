# THE CHANGE
# Cluster 53 holds the flag, its next state and the read term beside read_data[2]. Cluster 49
# decodes the STATUS read and write in DECODE and the clear. Cluster 53's oai21 is not used,
# because held wiring on Metal2 shuts in its output pin. Each entry is {instance pin net}: the pin leaves its tie or its open
# output and joins the net, which is made when it does not exist. Nets of the release were
# found by random simulation of the routed netlist, and the ECO's equivalence proves them.
set eco_flag_cell spare_053_flop0
set eco_connections {
  {spare_053_nand2  A    {u_regs.detection_transfer}}
  {spare_053_nand2  B    {net11116}}
  {spare_053_nand2  Y    {eco_overflow_kept_n}}
  {spare_053_nor2   A    {_24290_}}
  {spare_053_nor2   B    {eco_overflow_kept_n}}
  {spare_053_nor2   Y    {eco_overflow_lost}}
  {spare_053_aoi21  A1   {u_regs.det_overflow}}
  {spare_053_aoi21  A2   {eco_overflow_clear_n}}
  {spare_053_aoi21  B1   {eco_overflow_lost}}
  {spare_053_aoi21  Y    {eco_overflow_next_n}}
  {spare_053_inv    A    {eco_overflow_next_n}}
  {spare_053_inv    Y    {eco_overflow_next}}
  {spare_053_flop0  D    {eco_overflow_next}}
  {spare_053_flop0  Q    {u_regs.det_overflow}}
  {spare_053_mux2   A0   {_23432_}}
  {spare_053_mux2   A1   {u_regs.det_overflow}}
  {spare_053_mux2   S    {eco_status_read}}
  {spare_053_mux2   X    {eco_read_data_2_next}}
  {u_regs.read_data\[2\]$_DFFE_PP0P_ D {eco_read_data_2_next}}
  {spare_049_aoi21  B1   {_23193_}}
  {spare_049_aoi21  Y    {eco_status_n}}
  {spare_049_nor2   A    {_23312_}}
  {spare_049_nor2   B    {eco_status_n}}
  {spare_049_nor2   Y    {eco_status_read}}
  {spare_049_mux2   A0   {_23193_}}
  {spare_049_mux2   S    {net17934}}
  {spare_049_mux2   X    {eco_status_write}}
  {spare_049_nand2  A    {eco_status_write}}
  {spare_049_nand2  B    {u_regs.access_data\[2\]}}
  {spare_049_nand2  Y    {eco_overflow_clear_n}}
  {spare_053_flop0  CLK     {clknet_leaf_124_clk}}
  {spare_053_flop0  RESET_B {net9174}}
  {spare_053_flop0  SCE     {scan_enable_0_309}}
  {spare_053_flop0  SCD     {u_regs.g_stage\[3\].threshold\[15\]}}
  {u_regs.g_stage\[0\].threshold\[9\]$_DFF_PP0_ SCD {u_regs.det_overflow}}
}

# USES
# For the second spare list, beside release 1.4's.
set eco_uses {
  {spare_053_flop0  "det_overflow register"}
  {spare_053_nand2  "transfer kept inverted"}
  {spare_053_nor2   "lost transfer"}
  {spare_053_aoi21  "next state inverted"}
  {spare_053_inv    "next state"}
  {spare_053_mux2   "read term at read_data[2]"}
  {spare_049_aoi21  "STATUS decoded inverted"}
  {spare_049_nor2   "STATUS read in DECODE"}
  {spare_049_mux2   "STATUS write in DECODE"}
  {spare_049_nand2  "clear inverted"}
}

# A pin that stays on its tie is a constant. mux2's A1 low makes it an AND of A0 and not S, and
# aoi21's A1 and A2 low make it an inverter of B1. Cluster 49's inverter has its output shut in
# by held wiring, as has cluster 53's oai21.
set eco_kept_ties {spare_049_mux2/A1 spare_049_aoi21/A1 spare_049_aoi21/A2}

# CLOCK, RESET, SCAN
# The flag takes read_data[2]'s clock leaf, so its arrival is that register's, and its scan
# enable leaf. read_data[2]'s reset leaf is full, so the flag takes the nearest one with room.
# In scan it goes between the two stage thresholds nearest to it, whose link has no wire above
# Metal3. read_data[2]'s own link reaches Metal5, which the change must not touch.
set eco_register_source {u_regs.read_data\[2\]$_DFFE_PP0P_}
set eco_chain_previous {u_regs.g_stage\[3\].threshold\[15\]$_DFF_PP0_}
set eco_chain_next {u_regs.g_stage\[0\].threshold\[9\]$_DFF_PP0_}

proc eco_new_net {name} {
  expr {[string match eco_* $name] || $name eq "u_regs.det_overflow"}
}

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Applies the change to the open database and returns the nets that it touched.
proc eco_apply {block} {
  global eco_connections
  set touched {}
  foreach connection $eco_connections {
    lassign $connection instance_name pin_name net_name
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
      error "eco: no instance $instance_name"
    }
    set iterm [$instance findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco: no pin $instance_name/$pin_name"
    }
    # Spares and their ties are dont_touch, which blocks any change of their pins.
    $instance setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old getName] eq $net_name} continue
      dict set touched [$old getName] 1
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    if {[$block findNet $net_name] eq "NULL" && ![eco_new_net $net_name]} {
      error "eco: net $net_name of the release is missing"
    }
    set net [eco_net $block $net_name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    dict set touched $net_name 1
  }
  return [lsort [dict keys $touched]]
}
