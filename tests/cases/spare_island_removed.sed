/^ *- spare_7_/d
s/( spare_7_[^)]*)//g
