// Exhaustive check of the blend's division by 255 against its definition
#include <cstdint>
#include <cstdio>

int main() {
  // The blend forms n = v (255 - a) < 2^20 x 255 and computes floor((n 0x1010101 + 2^31) / 2^32).
  // We check every n below 2^28, which holds every n the blend can form.
  const uint64_t limit = uint64_t(1) << 28;
  const uint64_t required = (uint64_t(1) << 20) * 255;
  const uint64_t reciprocal = 0x1010101;
  const uint64_t half = uint64_t(1) << 31;
  uint64_t misses = 0;
  uint64_t first_miss = 0;
  for (uint64_t n = 0; n < limit; n++) {
    uint64_t expected = (2 * n + 255) / 510;
    uint64_t quotient = (n * reciprocal + half) >> 32;
    if (quotient != expected) {
      if (misses == 0) {
        first_miss = n;
      }
      misses++;
    }
  }
  printf("checked n from 0 to %llu (required below %llu)\n", (unsigned long long)(limit - 1),
         (unsigned long long)required);
  if (misses != 0) {
    printf("FAIL %llu mismatches, first at n = %llu\n", (unsigned long long)misses,
           (unsigned long long)first_miss);
    return 1;
  }
  printf("PASS floor((2n + 255) / 510) == (n x 0x1010101 + 2^31) >> 32\n");
  return 0;
}
