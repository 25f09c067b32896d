set block $::env(BLOCK)
set stage $::env(STAGE)
set build build/$block

source flow/lib.tcl
source flow/$block/setup.tcl

read_constraints [tree_built $stage]

# views write files of their own and leave the database as it is
if {$stage eq "views"} {
  source flow/views.tcl
  exit 0
}
source flow/$block/$stage.tcl

write_db $build/$stage.odb
if {$stage in $def_stages} {
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}
