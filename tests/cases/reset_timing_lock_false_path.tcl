# rxa_lock cut by a false path, so none of its recovery paths is timed
set_false_path -from [get_ports rxa_lock]
