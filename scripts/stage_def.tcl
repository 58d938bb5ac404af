# ============================================================================
# stage_def.tcl : one stage database written as DEF
# ============================================================================

# openroad -threads 1 -no_splash -exit scripts/stage_def.tcl, with
# STAGE_ODB (database) and STAGE_DEF (DEF to write) in the environment.

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
