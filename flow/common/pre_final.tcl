# Placement blockages off the final database

# The channel blockages steer placement only. OpenROAD's DEF reader refuses a
# blockage that is both soft and partial, so they go before the final DEF.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr removed
}
puts "pre_final: $removed placement blockages removed"
