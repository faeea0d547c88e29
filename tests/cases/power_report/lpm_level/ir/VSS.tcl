# hand-written IR script of the partition for the self-test of check/power_report.py, with the lines that it reads
set ::so::net "VSS"
set ::so::volts "1.2"
set ::so::watts [list "_100_" "2.00001e-06" "g_bank[0].u_bank.u_sram.u_sram" "0.0015"]
set ::so::sources [list [list "TopMetal1" [list "49400" "368440" "53400" "372440"]] [list "TopMetal1" [list "125000" "368440" "129000" "372440"]]]
