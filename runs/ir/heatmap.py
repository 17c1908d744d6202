import csv, sys
import numpy as np
import matplotlib
matplotlib.use('Agg')
import matplotlib.pyplot as plt

tag, title, output = sys.argv[1:4]
width, height, cell = 435.672, 413.910, 2.0
figure, axes = plt.subplots(1, 2, figsize=(13, 6.2))
for axis, net in zip(axes, ('VDD', 'VSS')):
    grid = np.full((int(height / cell) + 1, int(width / cell) + 1), np.nan)
    with open(f'{tag}.{net}.voltage.csv') as stream:
        rows = csv.reader(stream)
        next(rows)
        for _, _, _, x, y, volts in rows:
            drop = (0.7 - float(volts) if net == 'VDD' else float(volts)) * 1e3
            i, j = int(float(y) / cell), int(float(x) / cell)
            if not drop <= grid[i, j]:
                grid[i, j] = drop
    image = axis.imshow(grid, origin='lower', extent=(0, width, 0, height), cmap='inferno', vmin=0, vmax=17.5)
    worst = np.nanmax(grid)
    i, j = np.unravel_index(np.nanargmax(grid), grid.shape)
    axis.plot((j + 0.5) * cell, (i + 0.5) * cell, 'c+', markersize=14, markeredgewidth=2)
    axis.set_title(f'{net}: worst {worst:.1f} mV ({worst / 7:.2f}%)')
    axis.set_xlabel('x (um)')
    axis.set_ylabel('y (um)')
    figure.colorbar(image, ax=axis, label='static drop (mV)', shrink=0.85)
figure.suptitle(title)
figure.tight_layout()
figure.savefig(output, dpi=110)
