# chain 13 runs on into chain 14, so one path holds both and scan_out[13] leaves from the end of chain 14
/^ *- scan_in\[14\] \( PIN scan_in\[14\] \)/s/ \+ USE SIGNAL ;$/ ( scan_out_buffer_13 Y ) + USE SIGNAL ;/
/^ *- scan_out\[13\] \+ NET scan_out\[13\] /s/\+ NET scan_out\[13\]/+ NET scan_out[14]/
/^ *- scan_out\[13\] \( PIN scan_out\[13\] \)/s/\( PIN scan_out\[13\] \) \( scan_out_buffer_13 Y \) //
/^ *- scan_out\[14\] \( PIN scan_out\[14\] \)/s/\( PIN scan_out\[14\] \)/( PIN scan_out[13] ) &/
