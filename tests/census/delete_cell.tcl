# Census test database

read_db $::env(CENSUS_TEST_SOURCE)
set block [ord::get_db_block]

# Delete one synthesized cell
set victim "NULL"
foreach inst [$block getInsts] {
    if {[string match "u_axi/_*" [$inst getName]] && ![[$inst getMaster] isSequential]} {
        set victim $inst
        break
    }
}
if {$victim eq "NULL"} {
    error "census test: no synthesized cell under u_axi to delete"
}
puts "census test: deleting [$victim getName] ([[$victim getMaster] getName])"
odb::dbInst_destroy $victim
write_db $::env(CENSUS_TEST_DB)
