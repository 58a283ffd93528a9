/* ============================================================================
 * cordic_bounds.c : exhaustive x and y ranges of the whitening CORDIC
 * ============================================================================ */
#include <stdio.h>
#include <stdint.h>
#include <omp.h>
int main(void) {
  int64_t xmin[15], xmax[15], ymin[15], ymax[15];
  for (int i = 0; i < 15; i++) { xmin[i] = ymin[i] = 1 << 30; xmax[i] = ymax[i] = -(1 << 30); }
  #pragma omp parallel num_threads(4)
  {
    int64_t lxmin[15], lxmax[15], lymin[15], lymax[15];
    for (int i = 0; i < 15; i++) { lxmin[i] = lymin[i] = 1 << 30; lxmax[i] = lymax[i] = -(1 << 30); }
    #pragma omp for schedule(dynamic, 64)
    for (int x0 = 0; x0 <= 65536; x0++) {
      for (int y0 = -65536; y0 <= 65536; y0++) {
        int32_t x = x0, y = y0;
        for (int i = 0; i < 14; i++) {
          if (x < lxmin[i]) lxmin[i] = x;
          if (x > lxmax[i]) lxmax[i] = x;
          if (y < lymin[i]) lymin[i] = y;
          if (y > lymax[i]) lymax[i] = y;
          int32_t xs = x >> i, ys = y >> i;
          if (y >= 0) { x = x + ys; y = y - xs; } else { x = x - ys; y = y + xs; }
        }
        if (x < lxmin[14]) lxmin[14] = x;
        if (x > lxmax[14]) lxmax[14] = x;
        if (y < lymin[14]) lymin[14] = y;
        if (y > lymax[14]) lymax[14] = y;
      }
    }
    #pragma omp critical
    for (int i = 0; i < 15; i++) {
      if (lxmin[i] < xmin[i]) xmin[i] = lxmin[i];
      if (lxmax[i] > xmax[i]) xmax[i] = lxmax[i];
      if (lymin[i] < ymin[i]) ymin[i] = lymin[i];
      if (lymax[i] > ymax[i]) ymax[i] = lymax[i];
    }
  }
  for (int i = 0; i < 15; i++)
    printf("before iteration %2d: x %8lld .. %8lld   y %8lld .. %8lld\n", i,
           (long long)xmin[i], (long long)xmax[i], (long long)ymin[i], (long long)ymax[i]);
  return 0;
}
