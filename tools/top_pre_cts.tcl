# laypnr buffers nets into and over hardened blocks against crosstalk, which no limit of sign-off
# asks for. At the top that put 2,433 buffers on the nets to the slices and left the spine's mouth
# over capacity, so these cures are off from the clock tree on. The setting is kept in the database.
set_signoff_parts -noise_cures 0

source $::env(HQS_ROOT)/flow/hqs_top/pre_cts.tcl
