# FLAVOURS AND CORNERS
set flavours {LVT RVT SLVT}
set corners  {SS TT FF}
set base_flavour LVT

# Liberty groups of one flavour and corner, with the kit's release tag of each
set liberty_groups {
  AO     211120
  INVBUF 220122
  OA     211120
  SIMPLE 211120
  SEQ    220123
}

# SRAM macros (typical view only)
set macros {fakeram7_128x64 fakeram_256x128 fakeram7_64x256}

# DON'T USE
# One pattern a row, matched against the cell names of every flavour.
set dont_use {
  DFFHQx4_*        "Q-output flop with no scan twin, since the SDFH scan flops have only QN"
  DFFASRHQNx1_*    "asynchronous set and reset, which no scan flop has and the design does not use"
  DFFL*            "falling-edge flops, while every register of the block takes the rising edge of clk"
  DFFHQN[HV]*      "multi-bit flops with placeholder timing and a site of their own that the rows lack"
  SDF*             "scan flops, which only the scan swap after the floorplan puts in"
  DHL*             "high-transparent latches, which have no scan twin and which the flop-only RTL never needs"
  DLL*             "low-transparent latches, which have no scan twin; a lockup latch, should one be needed, is placed by name"
  ICGx[2-8]*       "clock gates other than ICGx1, the one gate that the RTL instantiates"
  HB*              "delay cells, for hold repair only (the hold list frees them there)"
  *xp33_*          "a third of x1 drive in the footprint of the xp5 or xp67 twin, with over 100 ps of slew at 3 fF at SS"
  *_ASAP7_75t_SRAM "SRAM flavour, which belongs to memory periphery and has no lists here"
}

# CLOCK TREE
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_inverters {CKINVDCx5p33_ASAP7_75t_L CKINVDCx8_ASAP7_75t_L CKINVDCx12_ASAP7_75t_L CKINVDCx16_ASAP7_75t_L}
set clock_gate      ICGx1_ASAP7_75t_R

# HOLD REPAIR
# Regular threshold gives the most delay for the least leakage at FF.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# TIES, TAPS AND FILL
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low  {TIELOx1_ASAP7_75t_R L}
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}

# PORT DRIVER
set port_driver BUFx4_ASAP7_75t_R
