# ============================================================================
# frame_store_clear.sby : frame store clear against synchronizer delays
# ============================================================================
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 80
vcd_sim on

[engines]
prove: abc pdr
cover: smtbmc z3

# Registers start at 0 and the power-on reset of the harness sets the rest.
# Unused storage bits are split off so that the proof holds only the eop.
[script]
plugin -i slang
read_slang -D SYNC_EXTRA=2 --top peb_frame_store_check peb_sync_model.sv peb_frame_store.sv peb_frame_store_check.sv
setundef -undriven -anyseq
setundef -zero -init
prep -top peb_frame_store_check
flatten
memory_map
opt -full
splitcells
opt_clean

[files]
peb_sync_model.sv
peb_frame_store.sv
peb_frame_store_check.sv
