# written by scripts/eco_removed.py from the eco stage's list of changes: the old next-state
# logic of the count of words open to updates, which the eco removes
[frozen]
except = [
  "u_synstore._30315_",
  "u_synstore._22001_",
  "u_synstore._30314_",
  "u_synstore._27991_",
  "u_synstore._22000_",
  "u_synstore._21999_",
  "u_synstore._30313_",
  "u_synstore._27990_",
  "u_synstore._30312_",
  "u_synstore._27989_",
  "u_synstore._21998_",
  "u_synstore._21997_",
  "u_synstore._30311_",
  "u_synstore._27988_",
  "u_synstore._21996_",
  "u_synstore._21995_",
  "u_synstore._21782_",
  "u_synstore._30310_",
  "u_synstore._27987_",
  "u_synstore._21994_",
  "u_synstore._21993_",
  "u_synstore._21781_",
  "u_synstore._30309_",
  "u_synstore._21992_",
  "u_synstore._21991_",
  "u_synstore._21990_",
  "u_synstore._21780_",
  "u_synstore._30308_",
  "u_synstore._21989_",
  "u_synstore._21779_",
  "u_synstore._30307_",
  "remap10493",
  "u_synstore._27986_",
  "u_synstore._21778_",
  "u_synstore._30306_",
]
