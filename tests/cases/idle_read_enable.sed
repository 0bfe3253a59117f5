s/\.enable (data_enable),/.enable (data_enable | ~data_write),/
