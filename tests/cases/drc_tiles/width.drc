# A one-rule KLayout deck for the tests of scripts/drc_tiles.py: layer 19/0 narrower than 0.5 um
source($in_gds)
report("test deck", $report_file)
deep
input(19, 0).width(0.5.um).output("T.W.1", "T.W.1 : width of 19/0 under 0.5 um")
