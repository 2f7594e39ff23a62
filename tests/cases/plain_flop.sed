# Add a flop without scan, outside the spare cells, to the placed engine
/^COMPONENTS /a\    - extra_plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 70000 100440 ) N ;
