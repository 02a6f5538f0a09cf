{"hqs_slice": ["+test=grants"]}
