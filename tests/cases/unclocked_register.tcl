# The placed partition with the clock pin of one of its own registers left open, which the
# place stage's constraint check must fail though it passes the spare flops.
set block tfm_partition
set stage clock
set build build/$block
source flow/lib.tcl
source flow/$block/setup.tcl
read_constraints 0

# one register of the partition's own loses its clock
set stage bad
set build $::env(BAD_FOLDER)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_ctrl.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    puts "bad: [$inst getName] loses its clock"
    [$inst findITerm CLK] disconnect
    break
  }
}
check_constrained
puts "bad: the check passed"
