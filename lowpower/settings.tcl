# ============================================================================
# settings.tcl : layout settings of the 1 GHz low-power release
# ============================================================================

# The release keeps every setting of the 1 GHz grade and adds its own.
source [file join [file dirname [file normalize [info script]]] .. grade settings.tcl]
