# Gate-level netlist of a placed or routed database, for the scan flush
read_db $::env(SCAN_DB)

# The tree's padding buffers can share a name with a net, which Verilog
# does not allow and Verilator rejects, so such instances get a suffix.
# The database is not written back.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename "${name}_cell"
        incr renamed
    }
}
puts "$renamed instances renamed apart from nets"

write_verilog $::env(SCAN_NETLIST)
