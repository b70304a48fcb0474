# Abstract without the pin of hsel
/^  PIN hsel$/,/^  END hsel$/d
