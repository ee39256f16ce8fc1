# Picture of a placed or routed level for the documents

set source [expr {[info exists ::env(IMAGE_ODB)] ? $::env(IMAGE_ODB) : "$::env(BUILD_DIR)/place.odb"}]
set output [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$::env(BUILD_DIR)/place.png"}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}]
read_db $source
save_image -resolution $resolution $output
