s/max_transition : 2\.5074;/max_transition : 0.5;/
