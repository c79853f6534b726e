# Top: repair settings, kept in the database for every later step
# The top has about half its core free, so area is cheap against the period here: repair may
# spend more area for each picosecond, works harder, and closes every end within reach.
set_opt_config -effort high -area_per_period 20 -close_reachable 1
