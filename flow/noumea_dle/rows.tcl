# Standard cell rows

# Clear rows from the partition channels and around every macro
# A 30.24 um halo clears the 20.16 um channels between partitions and the 60 um gap
# between the screen memories, which lies under the middle tap's bars. Neither then holds
# cells or Metal1 rails that the grid would have to reach.
cut_rows -halo_width_x 30.24 -halo_width_y 7.56 -row_min_width 20
puts "noumea_dle: [llength [[ord::get_db_block] getRows]] rows left after cutting around macros"
