# Model resolution and sidelobe figures

The figures below come from `python3 -m model.figures`, run from the repository root at commit c5202f8, in 48 s.

## Linear probe

The configuration is `full`: 192 x 512 pixels, 16 events, F-number 1.5, depth step 30 u (0.1444 mm), column step 41 u (0.1973 mm), SUM_SHIFT 7 and seed 1. Point targets with a 1000 LSB peak echo lie on column 95 (x = 0), and speckle fills x = 6 to 16 mm.

The figures are taken from the accumulated I/Q magnitude before log compression. Widths are at half the peak amplitude (-6 dB), interpolated linearly between pixels. The main lobe ends at the first minimum on each side of the peak along the target row, and the last column gives the larger of the two distances. The sidelobe level is the largest pixel outside those columns, within +/-4 mm laterally and +/-3 mm in depth of the peak, so it includes the oblique tails that cross the rows next to the target.

| Depth (mm) | Row | Column | Peak | Axial -6 dB (mm) | Lateral -6 dB (mm) | Peak sidelobe (dB) | Main-lobe edge (mm) | Column step (mm) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 20.07 | 139 | 95 | 7095 | 0.247 | 0.305 | -30.0 | 0.99 | 0.197 |
| 39.99 | 277 | 95 | 13951 | 0.242 | 0.295 | -26.5 | 0.59 | 0.197 |
| 60.06 | 416 | 95 | 16396 | 0.241 | 0.392 | -29.7 | 0.99 | 0.197 |

A first extraction bounded the main lobe by the first minima of the depth-projected profile instead. That profile falls through the oblique tails without a minimum, so the main lobe reached 2.37 mm and the sidelobe level read -30.7 dB at 40 mm and -36.0 dB at 60 mm. The row-based bound is used because it does not hide those tails.

| Depth (mm) | Sidelobe, projected bound (dB) | Sidelobe, row bound (dB) |
| --- | --- | --- |
| 20 | -30.0 | -30.0 |
| 40 | -30.7 | -26.5 |
| 60 | -36.0 | -29.7 |

## Curved probe

The configuration is `full_curved` with `IMG_X0` -96 and `IMG_DX` 1: 192 x 512 pixels, 16 events, F-number 1.5, radius 10390 u, grid step 0.1566 degrees, depth step 28 u (0.1348 mm), SUM_SHIFT 7 and seed 1. The targets lie on the centre line (grid index 0, column 96), and the speckle is placed as in the linear case.

The figures are measured as above, along the column through the peak and across the columns on its row. The columns are radial lines, so the lateral width and the sidelobe window are taken in angle and converted to millimetres as an arc at the target's radius (last column of the table).

| Depth (mm) | Row | Column | Peak | Axial -6 dB (mm) | Lateral -6 dB (mm) | Peak sidelobe (dB) | Main-lobe edge (mm) | Column step (mm) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 19.94 | 148 | 96 | 5117 | 0.248 | 0.348 | -23.7 | 1.34 | 0.191 |
| 40.02 | 297 | 96 | 10413 | 0.249 | 0.305 | -36.4 | 1.23 | 0.246 |
| 59.96 | 445 | 96 | 14820 | 0.246 | 0.320 | -29.0 | 1.50 | 0.301 |

`full_curved` itself has a column on every second grid step (odd indices) and none on grid index 0, so its targets lie midway between two columns. A column depends only on its own grid index, so those columns are the ones next to the peak above, and they hold 46 %, 19 %, 6 % of the peak at the three depths. A target on a column of `full_curved` would have its neighbours two grid steps away, at 9 %, 12 %, 5 %. The main lobe is therefore narrower than a column of `full_curved`, and the figures use a column on every grid step instead.

## Curved delays against exact geometry

`python3 -m model.curved_check` compares the total path `S` of every weighted lane and pixel with the floating-point path between the same grid positions. The bound is derived in the model guide.

| Configuration | Weighted lanes | exact - S (u) | Largest error (sample) | Bound (sample) | Largest delta, receive | Largest delta, transmit | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `curved_reduced` | 15,216 | -0.0027 to 2.0117 | 0.0629 | 0.0663 | 30 | 30 | pass |
| `curved_sources` | 61,699 | -0.0541 to 2.0929 | 0.0654 | 0.0780 | 63 | 63 | pass |
| `curved_edges` | 16,384 | 0.0137 to 2.0099 | 0.0628 | 0.0661 | 45 | 52 | pass |
| `curved_short` | 16 | 0.0709 to 0.9119 | 0.0285 | 0.0663 | 0 | 0 | pass |
| `curved_long` | 25,320 | -0.0102 to 2.0111 | 0.0628 | 0.0663 | 31 | 31 | pass |
| `full_curved` | 19,988,674 | -0.0529 to 2.0721 | 0.0648 | 0.0664 | 28 | 28 | pass |

The check has nothing to compare in event 4 of `curved_sources`, because every lane of it has weight 0.

The -6 dB lateral width covers 1.5 to 2.0 columns in the linear image and 1.1 to 1.8 in the curved one, so the interpolated lateral widths can be off by a sizeable part of a column. The figures have not been compared with a measured probe or with the RTL image.
