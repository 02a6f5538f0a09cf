{"hqs_slice": ["+test=xoff_force"]}
