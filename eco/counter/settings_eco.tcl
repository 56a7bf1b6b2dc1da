# Functional ECO on the routed 1.0 database

# A new gate takes a site that a removed gate left when one is free within
# this distance (um) of the mean place of what it connects to
set eco_site_reach 15
