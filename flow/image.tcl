# Picture of a placed level for the documents

read_db $::env(BUILD_DIR)/place.odb
save_image -resolution 2.0 $::env(BUILD_DIR)/place.png
