# ============================================================================
# write_def.tcl : DEF of a database for the layout picture
# ============================================================================

# Usage: DEF_DB=<db.odb> DEF=<out.def> openroad -exit scripts/write_def.tcl

source flow/load.tcl
read_db $::env(DEF_DB)
write_def $::env(DEF)
