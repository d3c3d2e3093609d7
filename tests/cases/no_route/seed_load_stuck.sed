# -----------------------------------------------------------------------------
# seed_load_stuck.sed : SEED write without the LFSR reload
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_config.sv. A
# write of SEED then leaves every pipe's LFSR as it was.
s/^      seed_load     <= seed_write;$/      seed_load     <= 1'b0;/
