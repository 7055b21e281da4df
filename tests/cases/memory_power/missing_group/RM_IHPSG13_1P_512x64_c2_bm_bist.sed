/internal_power() {/{
N
/when : "A_MEN  & !A_WEN & A_REN"/{
N
N
N
N
N
N
N
d
}
}
