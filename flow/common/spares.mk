# Spare cell clusters of both levels (flow/common/spares.tcl, scripts/spares.py)

# Contents of one cluster as kind:cell:count, every cell of one threshold voltage
export SPARE_CELLS = nand2:NAND2x1:2 nor2:NOR2x1:2 inv:INVx2:2 ao21:AO21x1:1 oa21:OA21x2:1 aoi22:AOI22x1:1 \
  nand3:NAND3x1:1 buf:BUFx4f:1 dff:DFFHQNx1:1 tielo:TIELOx1:1 tiehi:TIEHIx1:1
export SPARE_FLAVOR = _ASAP7_75t_R

# Grid pitch over the logic rows, in um
export SPARE_PITCH = 40
