# Release 1.2 adds spares to the release 1.0 partition with its settings.
source flow/tfm_part/settings.tcl
