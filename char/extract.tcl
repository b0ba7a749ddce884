# ----------------------------------------------------------------------------
# extract.tcl : Magic extraction of the flat SRAM, capacitance only
# ----------------------------------------------------------------------------

crashbackups stop
drc off
locking disable
gds read flat.gds
load sram_flat
select top cell
expand

# Devices and capacitance with coupling, no resistance
extract do local
extract no resistance
extract do aliases
extract all

# One flat subcircuit
ext2spice lvs
ext2spice hierarchy off
ext2spice subcircuit top on
ext2spice cthresh 0
ext2spice -o sram_flat.spice
puts "EXTRACTION FINISHED"
quit -noprompt
