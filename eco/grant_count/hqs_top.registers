# The AHB slave's state, response and address gate follow the address map's legal decode.
u_ahb.state_q*
u_ahb.ahb_hresp*
u_ahb.ahb_hreadyout*
u_ahb.u_address_gate.u_icg
