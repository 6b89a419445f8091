s/^        id_bad\[i\] <= id_bad\[i\] || r_bad || (r_last != entry_final);$/        id_bad[i] <= id_bad[i] || r_bad;/
