# Leave input B1 of spare_12_aoi22x1_0 off its group's tie net
s/ ( spare_12_aoi22x1_0 B1 )//
