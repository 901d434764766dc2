# Bad input for the top's clock check: a copy of a final database with skewed sinks
#
# Puts a chain of BUFx2 in front of the clock pin of one cfg_clk register and of
# one frm_clk register that samples dev_clk logic, and writes the copy to
# CHECK_BAD_ODB. The clock check run on that copy must fail cfg_clk_skew and
# frm_dev_crossing_skew (make check-gbx_top-clock-bad). The new nets have no
# parasitics, so the chains count with their cells' delays alone.

set odb $::env(CHECK_ODB)
set out $::env(CHECK_BAD_ODB)
read_db $odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Put count buffers in front of an instance's CLK pin
proc delay_clock {inst_name count} {
    global block master
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        puts "FAIL clock_tree_bad: no instance $inst_name"
        exit 1
    }
    set pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set name bad_clock_[incr ::bad_index]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$pin getNet]
        [$buffer getFirstOutput] connect $net
        $pin disconnect
        $pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "clock_tree_bad: $count BUFx2 in front of $inst_name/CLK"
}
set ::bad_index 0

# One register of each kind, found by name
proc first_inst {pattern} {
    global block
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            return [$inst getName]
        }
    }
    puts "FAIL clock_tree_bad: no register matches $pattern"
    exit 1
}
delay_clock [first_inst {u_reg_port/*}] 6
delay_clock [first_inst {u_frame_timing/block_zero_next*}] 6
write_db $out
puts "clock_tree_bad: wrote $out"
