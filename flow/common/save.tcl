# Save a stage

# Join the supply pins of cells added in this stage
global_connect

write_db $stage_out
write_def [file rootname $stage_out].def
puts "flow: saved [file tail $stage_out]"
