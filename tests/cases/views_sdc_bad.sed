# Damaged constraints: the pilot strobe's input delays on a port that does not exist
s/\[get_ports {pilot_strobe}\]/[get_ports {pilot_strobe_n}]/
