# XOFF_FORCE on spare cells of release 2.0's slice. Islands 0 and 20 stand among the configuration
# registers and island 15 beside the XOFF input registers. Each force flop keeps its scan link, and its
# QN carries the inverted bit.

# ADDRESS 0x001C
# held_address == 7, from the decode that the release already has (net600 is bits 13 to 8 at zero,
# _15485_ bits 7 to 4 at zero) and the QN of the four low address flops. The inputs are taken from nets
# that stay below M5 wherever the release offers one, so that the router has no reason to touch the upper
# layers.
eco_spare spare_0_OR2x2_0
eco_pin A pin {u_config.held_address[2]$_DFFE_PP_/QN}
eco_pin B pin {u_config.held_address[1]$_DFFE_PP_/QN}
eco_pin Y new eco_xoff_force_address_21_n

eco_spare spare_0_NOR2x1_0
eco_pin A net eco_xoff_force_address_21_n
eco_pin B pin {u_config.held_address[0]$_DFFE_PP_/QN}
eco_pin Y new eco_xoff_force_address_210

eco_spare spare_0_NAND2x1_0
eco_pin A net net600
eco_pin B net _15485_
eco_pin Y new eco_xoff_force_address_high_n

eco_spare spare_0_NAND2x1_1
eco_pin A pin {u_config.held_address[3]$_DFFE_PP_/QN}
eco_pin B net eco_xoff_force_address_210
eco_pin Y new eco_xoff_force_address_low_n

eco_spare spare_0_NOR2x1_1
eco_pin A net eco_xoff_force_address_high_n
eco_pin B net eco_xoff_force_address_low_n
eco_pin Y new eco_xoff_force_selected

# STROBES
# _15021_ is the inverse of a free register edge and _15454_ a held read on one, so a held write on one is
# NOR(_15021_, _15454_). Every strobe is a NOR with the reset flop's QN, so all of them are low in reset
# and the register clears. An OAI21 whose B is tied high serves as a NOR2 where an island has no NOR2 left.
eco_spare spare_0_OAI21x1_0
eco_pin A1 net _15021_
eco_pin A2 net _15454_
eco_pin B net spare_0_high
eco_pin Y new eco_xoff_force_write_edge

eco_spare spare_0_NAND2x1_2
eco_pin A net eco_xoff_force_write_edge
eco_pin B net eco_xoff_force_selected
eco_pin Y new eco_xoff_force_write_n

eco_spare spare_0_AND2x2_0
eco_pin A net eco_xoff_force_write_edge
eco_pin B net eco_xoff_force_selected
eco_pin Y new eco_xoff_force_written

eco_spare spare_20_NOR2x1_0
eco_pin A pin {reset_n$_DFF_P_/QN}
eco_pin B net eco_xoff_force_write_n
eco_pin Y new eco_xoff_force_write

eco_spare spare_20_NOR2x1_1
eco_pin A pin {reset_n$_DFF_P_/QN}
eco_pin B net eco_xoff_force_written
eco_pin Y new eco_xoff_force_hold

eco_spare spare_20_NAND2x1_0
eco_pin A net _15454_
eco_pin B net eco_xoff_force_selected
eco_pin Y new eco_xoff_force_read_n

eco_spare spare_20_OAI21x1_0
eco_pin A1 pin {reset_n$_DFF_P_/QN}
eco_pin A2 net eco_xoff_force_read_n
eco_pin B net spare_20_high
eco_pin Y new eco_xoff_force_read

# BITS
# Next state: the written bit, or the bit held, or 0 in reset. The read data's OR goes in front of the
# cfg_rdata flop, whose own next state is 0 at this address.
proc force_bit {bit island flop inverter mux data} {
  eco_spare spare_${island}_SDFHx1_$flop
  eco_pin D new eco_xoff_force_next_$bit

  eco_spare spare_${island}_INVx1_$inverter
  eco_pin A pin spare_${island}_SDFHx1_$flop/QN
  eco_pin Y new eco_xoff_force_$bit

  eco_spare spare_${island}_AO22x1_$mux
  eco_pin A1 net eco_xoff_force_write
  eco_pin A2 net $data
  eco_pin B1 net eco_xoff_force_hold
  eco_pin B2 net eco_xoff_force_$bit
  eco_pin Y net eco_xoff_force_next_$bit
}

force_bit 0 20 0 0 0 _12476_
force_bit 1 0 0 0 0 _12480_
force_bit 2 0 1 1 1 net239
force_bit 3 3 0 0 0 _12488_

proc read_or {bit island} {
  eco_spare spare_${island}_AO21x1_0
  eco_pin A1 net eco_xoff_force_read
  eco_pin A2 net eco_xoff_force_$bit
  eco_pin B pin "u_config.cfg_rdata\[$bit\]\$_SDFFE_PP0P_/D"
  eco_pin Y new eco_xoff_force_rdata_$bit
  eco_reconnect "u_config.cfg_rdata\[$bit\]\$_SDFFE_PP0P_" D net eco_xoff_force_rdata_$bit
}

# The second bit of an island takes its AOI22 with a tie-high input, and an inverter.
proc read_or_inverted {bit island} {
  eco_spare spare_${island}_AOI22x1_0
  eco_pin A1 net eco_xoff_force_read
  eco_pin A2 net eco_xoff_force_$bit
  eco_pin B1 pin "u_config.cfg_rdata\[$bit\]\$_SDFFE_PP0P_/D"
  eco_pin B2 net spare_${island}_high
  eco_pin Y new eco_xoff_force_rdata_n_$bit

  eco_spare spare_${island}_INVx1_2
  eco_pin A net eco_xoff_force_rdata_n_$bit
  eco_pin Y new eco_xoff_force_rdata_$bit
  eco_reconnect "u_config.cfg_rdata\[$bit\]\$_SDFFE_PP0P_" D net eco_xoff_force_rdata_$bit
}

read_or 0 20
read_or 1 0
read_or_inverted 2 0
read_or 3 3

# XOFF SAMPLE
# The sample's next state takes xoff_input OR xoff_force, a NAND of the two inverted outputs, in place of
# the inverter that turns xoff_input's QN around. Bit 3 takes the island's OAI21, whose A2 stays on its tie-low net.
set force_flops {0 {20 0} 1 {0 0} 2 {0 1} 3 {3 0}}
set sample_gates {0 _79796_ 1 _79798_ 2 _79800_ 3 _79802_}
foreach bit {0 1 2 3} {
  lassign [dict get $force_flops $bit] island flop
  if {$bit < 3} {
    eco_spare spare_15_NAND2x1_$bit
    eco_pin A pin "xoff_input\[$bit\]\$_DFF_P_/QN"
    eco_pin B pin spare_${island}_SDFHx1_$flop/QN
  } else {
    eco_spare spare_15_OAI21x1_0
    eco_pin A1 pin "xoff_input\[$bit\]\$_DFF_P_/QN"
    eco_pin B pin spare_${island}_SDFHx1_$flop/QN
  }
  eco_pin Y new eco_xoff_sample_input_$bit
  set gate [dict get $sample_gates $bit]
  eco_reconnect $gate A2 net eco_xoff_sample_input_$bit
  eco_reconnect $gate A3 net eco_xoff_sample_input_$bit
}
