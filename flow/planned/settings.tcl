# Settings of the planned variant (release 1.3) that differ from the recovery
# variant's (flow/recovery/settings.tcl, read first).
