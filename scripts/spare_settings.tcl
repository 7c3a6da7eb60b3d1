# The spare islands' settings of a layout variant, as the options of scripts/check_spares.py

set stage_inputs {}
source [lindex $argv 0]
set content [join [lmap {kind count} $spare_cells { expr {"$kind:$count"} }] ,]
puts "--content $content --tied-high [join $spare_tied_high ,] --reach $spare_reach"
