# Well taps and row end caps

source flow/load.tcl

# Rows stop 2 um short of the SRAMs, as on the platform.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 2.0

write_db $::env(FLOW_OUTPUT)
