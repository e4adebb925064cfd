# taps every 25 um in a checkerboard keep every cell well within 30 um of one; rows stop one halo short
# of each sram, which is the srams' placement keep-out
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(SRAM_HALO) \
  -halo_width_y $::env(SRAM_HALO)
