# The AHB slave's address map on release 2.0's top, with no spare cell. _04414_ is the OR of
# ahb_haddr[4:2] == 7 and ahb_haddr[9:5] != 0, and it feeds the control page's term of the legal decode
# at _09060_. _04413_ is the second half alone, so moving the pin admits word 7 of the control page
# (0x001C) and no other address. The AO32 that drove _04414_ is left in place without a load.
eco_reconnect _09060_ B2 net _04413_
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_added_buffer
