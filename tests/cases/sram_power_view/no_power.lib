library(broken) {
  cell(broken) {
    area : 1.0;
  }
}
