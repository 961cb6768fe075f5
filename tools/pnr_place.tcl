# Congestion on the legal placement, from a trial route of a copy.
check_routability -report_file $build/5_place.congestion.rpt
