# Cell list of a stage database

read_db $::env(INPUT_ODB)
set list [open $::env(CELL_LIST) w]
set count 0

# Write each instance with its master
foreach inst [[ord::get_db_block] getInsts] {
    puts $list "[$inst getName] [[$inst getMaster] getName]"
    incr count
}
close $list
puts "cell_list: $count instances of $::env(INPUT_ODB) in $::env(CELL_LIST)"
