# Block abstract

read_db $::env(MCR_ODB)
puts "write_abstract: database $::env(MCR_ODB)"

# Write the abstract with every used layer blocked over the whole outline
# The block's grid covers it on M5, M8 and M9 and its signals fill M2 to M7, so the top has no room to route over
# it, and a full obstruction on each layer says so in one shape.
write_abstract_lef -bloat_occupied_layers $::env(MCR_LEF)
puts "write_abstract: wrote $::env(MCR_LEF)"
