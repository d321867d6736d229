# The status_write ECO's settings, with the refusal term named at the inverter's input,
# whose function is the opposite.
# metal-only ECO: routing below Via4
set eco_layers {Metal1 Metal4}
set eco_pin_clearance 0.35
set eco_fanout_limit 8

# The write refusal's terms in release 1.3's netlist. Their functions are checked
# against the request registers before the edit (scripts/status_terms.py).
set eco_term_nets {
  target_registers u_cfg_handler/_0797_
  is_write cfg_access_write
  address_1 {cfg_access_address\[1\]}
  address_2 {cfg_access_address\[2\]}
  refused u_cfg_handler/_0586_
}
set eco_status_pin {u_cfg_handler/_1747_ B}
set eco_status_flop {u_cfg_handler/cfg_out_data\[8\]$_DFF_PN0_}
