# Release 1.2 adds spares to the release 1.1 top with its settings.
source flow/bomet_tfm/settings.tcl
