# written by scripts/pin_places.py from the final DEF of release 1.0 (layout R9, commit 65ca145)
set ::scan_pin_x [dict create \
  {scan_in[0]} 6.732 \
  {scan_in[10]} 82.236 \
  {scan_in[11]} 87.708 \
  {scan_in[12]} 106.332 \
  {scan_in[13]} 134.604 \
  {scan_in[14]} 156.588 \
  {scan_in[15]} 185.58 \
  {scan_in[1]} 14.22 \
  {scan_in[2]} 21.18 \
  {scan_in[3]} 28.524 \
  {scan_in[4]} 36.06 \
  {scan_in[5]} 45.66 \
  {scan_in[6]} 55.116 \
  {scan_in[7]} 62.46 \
  {scan_in[8]} 69.804 \
  {scan_in[9]} 76.524 \
  {scan_out[0]} 7.212 \
  {scan_out[10]} 82.716 \
  {scan_out[11]} 88.188 \
  {scan_out[12]} 106.812 \
  {scan_out[13]} 135.084 \
  {scan_out[14]} 157.068 \
  {scan_out[15]} 186.06 \
  {scan_out[1]} 14.7 \
  {scan_out[2]} 21.66 \
  {scan_out[3]} 29.004 \
  {scan_out[4]} 36.54 \
  {scan_out[5]} 46.14 \
  {scan_out[6]} 55.596 \
  {scan_out[7]} 62.94 \
  {scan_out[8]} 70.284 \
  {scan_out[9]} 77.004]
