# eco_test_y = ~(_028800_ & _028805_)
eco_move_pin spare_12_nand2_0/A _028800_
# eco_test_y = ~(_028800_ & _028805_)
eco_move_pin spare_12_nand2_0/B _028805_
# eco_test_y = ~(_028800_ & _028805_)
eco_move_pin spare_12_nand2_0/Y eco_test_y

# _069211_ takes eco_test_y on B in place of _028807_
eco_move_pin _069211_/B eco_test_y
