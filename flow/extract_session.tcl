# Extracts one corner of a written database in a session of its own:
#   EXTRACT_ODB=db EXTRACT_CORNER=ss_100C_1v60 EXTRACT_SPEF=out.spef openroad -exit flow/extract_session.tcl
# The ECO extracts this way because OpenRCX reorders each net's wire in the
# session that extracts it, and some wires then hold diagonal jumps between
# pieces that the detailed router refuses (DRT-1010) and that would reach
# the written database.
read_db $::env(EXTRACT_ODB)
source [file dirname [file normalize [info script]]]/extract.tcl
extract_corner $::env(EXTRACT_CORNER) $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
  error "extract_session: no SPEF written to $::env(EXTRACT_SPEF)"
}
