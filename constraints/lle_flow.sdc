# ----------------------------------------------------------------------------
# lle_flow.sdc    Layout flow constraints, test controls left free
# ----------------------------------------------------------------------------
# Leaving scan_en without case analysis lets placement and repair see the
# scan shift paths next to the functional ones, so both modes get their
# hold repair in one run.
set lle_mode flow
source [file join [file dirname [info script]] lle_common.sdc]
