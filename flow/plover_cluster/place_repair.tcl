# setup repair with placement parasitics before legalization; the stock stage only repairs slew and load
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
