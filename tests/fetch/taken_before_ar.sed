s/ \&\& id_issued\[r_id\];$/;/
s/ \&\& id_issued\[i\]$//
