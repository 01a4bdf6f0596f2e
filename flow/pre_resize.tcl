# The kit's Liberty allows a fanout of 8, and sign-off holds every net to it
set_max_fanout 8 [current_design]
