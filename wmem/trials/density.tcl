source $::env(ALIC_TRIAL_BASE)

# the placement density target of a trial, from the environment
set place_density $::env(ALIC_TRIAL_DENSITY)
